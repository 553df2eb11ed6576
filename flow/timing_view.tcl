set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
set corner $::env(FLOW_CORNER)
source flow/settings/kit.tcl
source flow/settings/$level.tcl
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES OF ONE CORNER
# Each corner's view is written in a session of its own. With several corners loaded, the
# fast view takes the slow clock-to-output.
foreach file [level_libraries $corner] {
  read_liberty $file
}

# PLACED PARTITION
# The constraints come without their port drivers, since a driver on the clock port would
# be counted into every arc of the view.
read_db $out/3_3_place.odb
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# TIMING VIEW
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
