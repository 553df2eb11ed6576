# deliberate test bug: the top's APB chain fed from the end of a repair partition chain instead of its scan input, which makes one chain of over 600 flip-flops
# tclsh tests/cases/scan_join_chains.tcl NETLIST COPY
lassign $argv netlist copy
set file [open $netlist]
set text [read $file]
close $file

# The highest scan output of the repair partition comes first in its port's concatenation.
if {![regexp -indices {emt_repair\s+u_repair\s*\(} $text instance]
    || ![regexp -start [lindex $instance 1] {\.scan_out\(\{\s*([^,\s]+)} $text -> repair_end]} {
  error "no scan output of u_repair in $netlist"
}
set count [regsub -all {\(scan_in\[44\]\)} $text "($repair_end)" text]
if {$count == 0} {
  error "nothing reads scan_in\[44\] in $netlist"
}
puts "CASE $count readers of scan_in\[44\] moved to $repair_end"

set file [open $copy w]
puts -nonewline $file $text
close $file
