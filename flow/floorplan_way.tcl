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
# The height is the strip's. The width gave the target utilization to the cells after scan
# replacement and the SRAMs of the first synthesis, and is frozen since the RTL freeze. A
# margin of two rows keeps the rails off the edge, so that only the M5 straps become supply
# pins.
lassign [netlist_area $block] cell_area macro_area
set site [[$db findMaster $tap_master] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set margin [expr {2 * $row_height}]
set rows [expr {int(round(($partition_height - 2 * $margin) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(round(($partition_width - 2 * $margin) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set width [expr {$core_width + 2 * $margin}]
set height [expr {$core_height + 2 * $margin}]
puts [format "PARTITION %.3f x %.3f um, core %.3f x %.3f um, cells %.0f um2 after scan replacement, SRAMs %.0f um2" \
  $width $height $core_width $core_height $cell_area $macro_area]

initialize_floorplan -rows $rows -sites $sites -core_space $margin -site [$site getName]
source $platform_dir/openRoad/make_tracks.tcl
align_tracks

# SRAMS BY INDEX
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [sram_index [$inst getName]] >= 0} {
    lappend srams [list [sram_index [$inst getName]] $inst]
  }
}
set srams [lmap entry [lsort -integer -index 0 $srams] {lindex $entry 1}]
if {[llength $srams] != 2 * $slots_per_bucket} {
  error "expected [expr {2 * $slots_per_bucket}] SRAMs named as primary or mirror of a slot, found [llength $srams]"
}

# ORIENTATION FROM THE PINS
# At R0 the fakeram has its pins on one long edge; we find which edge, and whether the
# address pins lie above the read data pins.
set sram_master [[lindex $srams 0] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set pin_x {}
set address_y {}
set read_y {}
foreach mterm [$sram_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set box [[lindex [$mterm getMPins] 0] getBBox]
  lappend pin_x [ord::dbu_to_microns [$box xCenter]]
  if {[string match addr_in* [$mterm getName]]} {
    lappend address_y [ord::dbu_to_microns [$box yCenter]]
  }
  if {[string match rd_out* [$mterm getName]]} {
    lappend read_y [ord::dbu_to_microns [$box yCenter]]
  }
}
set pins_west [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x] < $sram_width / 2}]
set address_north [expr {[tcl::mathop::+ {*}$address_y] / [llength $address_y] > [tcl::mathop::+ {*}$read_y] / [llength $read_y]}]

# Primaries face east and mirrors west; both turn their address pins south.
set orientations {R0 MX MY R180}
set primary_orientation [lindex $orientations [expr {2 * $pins_west + $address_north}]]
set mirror_orientation [lindex $orientations [expr {2 * !$pins_west + $address_north}]]

# SRAM ROW
# Pairs stand back to back, and each pair's primary and mirror face each other across a
# pin channel. The end SRAMs close the row at the partition's west and east edges.
set channel [expr {($core_width - 2 * $slots_per_bucket * $sram_width) / $slots_per_bucket}]
if {$channel < $min_pin_channel} {
  error [format "pin channel %.2f um is under %.2f um" $channel $min_pin_channel]
}
set row_y [expr {$margin + $row_height * round(($core_height - $sram_height) / 2 / $row_height)}]
for {set slot 0} {$slot < $slots_per_bucket} {incr slot} {
  set primary_x [expr {$margin + $slot * (2 * $sram_width + $channel)}]
  set mirror_x [expr {$primary_x + $sram_width + $channel}]
  place_macro -macro_name [[lindex $srams [expr {2 * $slot}]] getName] \
    -location [list $primary_x $row_y] -orientation $primary_orientation
  place_macro -macro_name [[lindex $srams [expr {2 * $slot + 1}]] getName] \
    -location [list $mirror_x $row_y] -orientation $mirror_orientation
}
puts [format "SRAM ROW at y %.3f, pin channels %.3f um, primary %s, mirror %s" \
  $row_y $channel $primary_orientation $mirror_orientation]

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_1_floorplan
