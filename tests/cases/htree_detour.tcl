# deliberate test bug: one way branch's drawn wire takes a detour of 150 um, as a careless reroute at the top would
source flow/settings/kit.tcl
source flow/htree_wires.tcl
read_db $::env(CASE_DATABASE)
set net [[ord::get_db_block] findNet clock_htree_way1_fold_out]
set pieces [htree_pieces $net]

# The detour leaves the branch's first M6 wire at its end and comes back along itself.
foreach piece $pieces {
  lassign $piece kind layer x1 y1 x2 y2
  if {$kind eq "wire" && $layer eq "M6" && abs($x2 - $x1) > 10000} break
}
lappend pieces [list wire M6 $x2 $y2 [expr {$x2 - 150000}] $y2]
odb::dbStringProperty_find $net htree_route
[odb::dbStringProperty_find $net htree_route] setValue $pieces
htree_release
puts [format "CASE %s takes a 150 um detour on M6 from %.1f %.1f um" [$net getName] [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2]]
write_db $::env(CASE_OUTPUT)
