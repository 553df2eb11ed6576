set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
set corner $::env(FLOW_CORNER)
source flow/settings/kit.tcl
source flow/settings/$level.tcl
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES OF ONE CORNER
# Each corner's view is written in a session of its own. With several corners loaded, the
# fast view takes the slow clock-to-output. The top reads its partitions' views of the
# same corner.
set files [level_libraries $corner]
if {[info procs block_libraries] ne ""} {
  lappend files {*}[block_libraries $corner]
}
foreach file $files {
  read_liberty $file
}

# LEVEL
# The routed level, with its tree and extracted wires, once the flow has built it, else
# the placed one. The constraints come without their port drivers, since a driver on the
# clock port would be counted into every arc of the view.
set stage 3_3_place
if {[info exists ::env(FLOW_VIEW_STAGE)]} {
  set stage $::env(FLOW_VIEW_STAGE)
}
set routed [expr {$stage eq "6_final"}]
set ::clock_tree_built $routed
read_db $out/$stage.odb
source $platform_dir/setRC.tcl
if {$routed} {
  read_spef $out/$stage.spef
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(FLOW_SDC)
  estimate_parasitics -placement
}

# TIMING VIEW
set design [file tail $out]
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
