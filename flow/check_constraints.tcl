source flow/open.tcl
read_db $out/3_3_place.odb
source $platform_dir/setRC.tcl

# CONSTRAINTS READ CLEANLY
# A constraint that matches nothing is only a warning while reading, so every message
# printed while reading fails the run.
set sdc $::env(FLOW_SDC)
with_output_to_variable messages {read_sdc $sdc}
puts -nonewline $messages
if {[regexp -nocase {warning|error} $messages]} {
  error "$sdc: constraints did not read cleanly"
}

# EVERY ENDPOINT CONSTRAINED
estimate_parasitics -placement
with_output_to_variable gaps {check_setup -verbose}
puts -nonewline $gaps
if {[string trim $gaps] ne ""} {
  error "$sdc: check_setup found gaps"
}
puts "CONSTRAINTS $sdc: read cleanly, check_setup clean"
