# deliberate test bug: one way branch's drawn wire takes a detour of 600 um, as a careless reroute at the top would
source flow/settings/kit.tcl
source flow/htree_wires.tcl
read_db $::env(CASE_DATABASE)
set net [[ord::get_db_block] findNet clock_htree_way1_fold_out]
set pieces [htree_pieces $net]

# The detour leaves the branch's first long M6 wire at its end, runs 300 um on, and comes
# back 2 um to the south.
foreach piece $pieces {
  lassign $piece kind layer x1 y1 x2 y2
  if {$kind eq "wire" && $layer eq "M6" && abs($x2 - $x1) > 10000} break
}
set turn [expr {$x2 > 300000 ? $x2 - 300000 : $x2 + 300000}]
set back [expr {$y2 - 2000}]
lappend pieces [list wire M6 $x2 $y2 $turn $y2] [list via VIA67 $turn $y2] [list wire M7 $turn $y2 $turn $back] \
  [list via VIA67 $turn $back] [list wire M6 $turn $back $x2 $back]
[odb::dbStringProperty_find $net htree_route] setValue $pieces
htree_release
puts [format "CASE %s takes a 600 um detour on M6 from %.1f %.1f um" [$net getName] [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2]]
write_db $::env(CASE_OUTPUT)
