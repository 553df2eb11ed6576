# deliberate test bug: eight delay cells put between the H-tree's fold buffer and tap driver of way 3
# tclsh tests/cases/flat_tap_delay.tcl INPUTS FOLDER
lassign $argv manifest folder
set file [open $manifest]
set inputs [string trim [read $file]]
close $file
set netlist [dict get $inputs netlist]
set file [open $netlist]
set text [read $file]
close $file

# The fold buffer now drives the first cell, and the last drives the tap driver, so the
# tap itself comes late.
if {![regsub {(clock_htree_way3_drive \(\.A\()clock_htree_way3_fold_out\)} $text {\1fault_tap_net8)} text]} {
  error "no tap driver of way 3 on clock_htree_way3_fold_out in $netlist"
}
set wires ""
set cells ""
for {set index 0} {$index < 8} {incr index} {
  set input [expr {$index == 0 ? "clock_htree_way3_fold_out" : "fault_tap_net$index"}]
  append wires " wire fault_tap_net[expr {$index + 1}];\n"
  append cells " HB4xp67_ASAP7_75t_L fault_tap$index (.A($input),\n    .Y(fault_tap_net[expr {$index + 1}]));\n"
}
if {![regsub {\n wire } $text "\n$wires wire " text]} {
  error "no wire declaration in $netlist"
}
regsub {\nendmodule} $text "\n${cells}endmodule" text
puts "CASE eight delay cells between the fold buffer and the tap driver of way 3"

file mkdir $folder
set file [open $folder/netlist.v w]
puts -nonewline $file $text
close $file
dict set inputs netlist $folder/netlist.v
set file [open $folder/inputs w]
dict for {key value} $inputs {
  puts $file "$key $value"
}
close $file
