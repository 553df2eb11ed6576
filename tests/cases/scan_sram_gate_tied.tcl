# deliberate test bug: the test enable of u_sram_p0's clock gate tied to 0, so that the SRAM is clocked in the shift only where its enable flip-flop happens to hold 1
# tclsh tests/cases/scan_sram_gate_tied.tcl NETLIST COPY
lassign $argv netlist copy
set file [open $netlist]
set text [read $file]
close $file

# The gate's SE pin is found within its own port list.
if {![regexp -indices {\\u_sram_p0\.u_clock_gate\.u_cell\s+\(([^;]*)\);} $text -> pins]} {
  error "no clock gate of u_sram_p0 in $netlist"
}
set list [string range $text {*}$pins]
if {![regexp -indices {\.SE\(\s*([^)\s]+)\s*\)} $list -> net]} {
  error "the clock gate of u_sram_p0 has no SE pin in $netlist"
}
set old [string range $list {*}$net]
set list [string replace $list {*}$net 1'b0]
set text [string replace $text {*}$pins $list]
puts "CASE SE of u_sram_p0.u_clock_gate.u_cell moved from $old to 1'b0"

set file [open $copy w]
puts -nonewline $file $text
close $file
