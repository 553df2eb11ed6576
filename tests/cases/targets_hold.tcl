# deliberate test bug: two buffers named as hold repair names them put ahead of flip-flop data pins until they are 15% of the cell area
read_db $::env(CASE_DATABASE)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

set cell_area 0.0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + [area $master]}]
  if {[string match SDF* [$master getName]]} {
    lappend flops $inst
  }
}

# Each buffer pair goes between a flop's data pin and its net, at the flop's place.
set added 0
set added_area 0.0
foreach flop $flops {
  if {$added_area >= 0.15 * ($cell_area + $added_area)} break
  set pin [$flop findITerm D]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  lassign [$flop getLocation] x y
  for {set step 0} {$step < 2} {incr step} {
    set name hold[expr {900000 + $added}]
    set inst [odb::dbInst_create $block $buffer $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block "net_$name"]
    [$inst findITerm Y] connect $net
    incr added
    set added_area [expr {$added_area + [area $buffer]}]
  }
  $pin disconnect
  $pin connect $net
}
puts [format "CASE %d hold buffers of %.1f um2 added to %.1f um2 of cells" $added $added_area $cell_area]
write_db $::env(CASE_OUTPUT)
