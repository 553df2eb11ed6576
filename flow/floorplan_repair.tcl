source flow/open.tcl

# NETLIST
foreach lef [level_lefs] {
  read_lef $lef
}
read_verilog $out/1_synth.v
link_design [file tail $out]
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set db [ord::get_db]

# PARTITION SIZE
# The width is the centre column's. The height gave the target utilization to the cells after
# scan replacement of the first synthesis, and is frozen since the RTL freeze. A margin of two rows keeps the rails off the edge, so that only
# the M5 straps become supply pins.
lassign [netlist_area $block] cell_area macro_area
set site [[$db findMaster $tap_master] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set margin [expr {2 * $row_height}]
set sites [expr {int(round(($partition_width - 2 * $margin) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set rows [expr {int(round(($partition_height - 2 * $margin) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set width [expr {$core_width + 2 * $margin}]
set height [expr {$core_height + 2 * $margin}]
puts [format "PARTITION %.3f x %.3f um, core %.3f x %.3f um, cells %.0f um2 after scan replacement" \
  $width $height $core_width $core_height $cell_area]

initialize_floorplan -rows $rows -sites $sites -core_space $margin -site [$site getName]
source $platform_dir/openRoad/make_tracks.tcl
align_tracks

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

save_stage 2_1_floorplan
