source flow/open_corners.tcl
open_stage 5_2_route
htree_release

# CHECKS
check_placement
check_antennas -report_file $out/reports/6_antennas.txt
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
save_stage 6_final
write_def $out/6_final.def
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $out/6_final.v

# FILES FOR THE GDS
# The platform's layer map, the LEF files as read, the cells' layouts, the SRAMs, which
# have none in the platform, and at the top the partitions' own GDS.
set listing [open $out/6_final.files w]
puts $listing "lyt $platform_dir/KLayout/asap7.lyt"
foreach lef [level_lefs] {
  puts $listing "lef $lef"
}
foreach flavour [lsort -unique [concat $flavours RVT]] {
  puts $listing "gds $platform_dir/gds/asap7sc7p5t_28_[string map {VT ""} $flavour]_220121a.gds"
}
foreach master $macro_masters {
  puts $listing "empty $master"
}
if {[info exists block_lefs]} {
  foreach lef $block_lefs {
    puts $listing "lef $lef"
    puts $listing "block [file rootname [file tail $lef]] [file join [file dirname $lef] 6_final.gds]"
  }
}
close $listing

# EXTRACTED TIMING
time_extracted 6_final
report_stage 6_final
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
