# deliberate test bug: logic cells of a placed database swapped to their SLVT twins until 40% of the cells are SLVT
read_db $::env(CASE_DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  lappend cells $inst
}

set wanted [expr {int(ceil(0.40 * [llength $cells]))}]
set swapped 0
foreach inst $cells {
  if {$swapped >= $wanted} break
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name]} continue
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
if {$swapped < $wanted} {
  error "only $swapped of $wanted cells have an SLVT twin"
}
puts "CASE $swapped of [llength $cells] cells swapped to SLVT"
write_db $::env(CASE_OUTPUT)
