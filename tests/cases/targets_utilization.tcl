# deliberate test bug: buffers added in a corner of a placed partition until its utilization is 6 points above the level's target
read_db $::env(CASE_DATABASE)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set targets {emt_way 0.52 emt_repair 0.58}

proc area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [area [$inst getMaster]]}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set added 0
while {$used < ([dict get $targets $::env(CASE_LEVEL)] + 0.06) * $core_area} {
  set inst [odb::dbInst_create $block $buffer "case_buffer_$added"]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
  set used [expr {$used + [area $buffer]}]
  incr added
}
puts [format "CASE %d buffers added, %.1f%% of the core used" $added [expr {100 * $used / $core_area}]]
write_db $::env(CASE_OUTPUT)
