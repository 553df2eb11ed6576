set level [lindex $argv 0]
set out [lindex $argv 1]
set design [file tail $out]
source flow/settings/kit.tcl
source flow/settings/$level.tcl
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
# The partitions' slow views come last, so that paths into and out of them are timed.
read_liberty -dont_use $dont_use_cells {*}[level_libraries SS] {*}[block_libraries SS]
read_lef {*}[level_lefs]
set tag [string map {VT ""} [lindex $flavours 0]]
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$tag H] -low [list TIELOx1_ASAP7_75t_$tag L] -per_port

# REGISTERS
# Registers keep their names and polarity, so that the sign-off RTL check and the
# equivalence check pair them, and instantiated clock gates stay.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
# The partitions are black boxes with the ports of their RTL.
foreach master $block_masters {
  read_rtl -blackbox $master
}
foreach define $::env(FLOW_DEFINES) {
  read_rtl -define $define
}
read_rtl -top $design {*}$::env(FLOW_RTL)
read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)

synthesize -stages $out/stages
report_results
report_cell_usage
write_netlist $out/1_synth.v
