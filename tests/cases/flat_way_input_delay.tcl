# deliberate test bug: ten delay cells put between the way's req_valid port and its port buffer, so that the paths into every way copy miss setup
# tclsh tests/cases/flat_way_input_delay.tcl INPUTS FOLDER
lassign $argv manifest folder
set file [open $manifest]
set inputs [string trim [read $file]]
close $file
set netlist [dict get $inputs netlist]
set file [open $netlist]
set text [read $file]
close $file

# The port buffer's input moves to the end of the chain.
if {[regsub -all {\.A\(req_valid\)} $text {.A(fault_delay_net9)} text] != 1} {
  error "req_valid does not drive exactly one cell input in $netlist"
}
set wires ""
set cells ""
set previous req_valid
for {set index 0} {$index < 10} {incr index} {
  append wires " wire fault_delay_net$index;\n"
  append cells " HB4xp67_ASAP7_75t_L fault_delay$index (.A($previous),\n    .Y(fault_delay_net$index));\n"
  set previous fault_delay_net$index
}
if {![regsub {\n input req_valid;\n} $text "\n input req_valid;\n$wires" text]} {
  error "no declaration of req_valid in $netlist"
}
regsub {\nendmodule} $text "\n${cells}endmodule" text
puts "CASE ten delay cells ahead of the req_valid port buffer"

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
