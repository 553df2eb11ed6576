# deliberate test bug: every scan chain of the way taken out (SI pins and scan ports left unconnected), as a build that skipped stitching would leave it
read_db $::env(CASE_DATABASE)
set block [ord::get_db_block]

set inputs 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SI]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] isDoNotTouch]} continue
  $pin disconnect
  incr inputs
}
set ports 0
foreach port [$block getBTerms] {
  if {[regexp {^scan_(in|out)} [$port getName]] && [$port getNet] ne "NULL"} {
    $port disconnect
    incr ports
  }
}
if {$inputs == 0 || $ports == 0} {
  error "no scan chain to take out ($inputs SI pins, $ports scan ports)"
}
puts "CASE $inputs SI pins and $ports scan ports disconnected"
write_db $::env(CASE_OUTPUT)
