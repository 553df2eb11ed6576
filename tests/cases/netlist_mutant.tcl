# Writes a copy of a netlist with one deliberate fault: the first AND2 becomes an OR2.
# tclsh tests/cases/netlist_mutant.tcl NETLIST COPY
lassign $argv netlist copy
set file [open $netlist]
set text [read $file]
close $file
if {![regsub {AND2x2_ASAP7_75t_L} $text OR2x2_ASAP7_75t_L text]} {
  error "no AND2 in $netlist"
}
set file [open $copy w]
puts -nonewline $file $text
close $file
