# deliberate test bug: the scan inputs of two flip-flops of the top swapped, which cuts their chains
# tclsh tests/cases/scan_swap_si.tcl NETLIST COPY
lassign $argv netlist copy
set file [open $netlist]
set text [read $file]
close $file

# The first scan flip-flop's SI net and that of the one halfway down the netlist change places.
set inputs [regexp -all -inline -indices {\.SI\(([^)]+)\)} $text]
if {[llength $inputs] < 4} {
  error "too few scan inputs in $netlist"
}
set first [lindex $inputs 1]
set second [lindex $inputs [expr {2 * ([llength $inputs] / 4) + 1}]]
set first_net [string range $text {*}$first]
set second_net [string range $text {*}$second]
if {$first_net eq $second_net} {
  error "both scan inputs are on $first_net"
}
set text [string replace $text {*}$second $first_net]
set text [string replace $text {*}$first $second_net]
puts "CASE SI nets $first_net and $second_net swapped"

set file [open $copy w]
puts -nonewline $file $text
close $file
