source flow/open.tcl

# NETLIST
foreach lef [concat [level_lefs] $block_lefs] {
  read_lef $lef
}
read_verilog $out/1_synth.v
link_design [file tail $out]
set block [ord::get_db_block]
set db [ord::get_db]

# OUTLINE
# The core is the whole die: the ways reach the strip's ends and the top's cells stand only
# in the channels and the centre column.
set site [[$db findMaster $tap_master] getSite]
set outline [list 0 0 $die_width $die_height]
initialize_floorplan -die_area $outline -core_area $outline -site [$site getName]
source $platform_dir/openRoad/make_tracks.tcl

# PARTITIONS BY NAME
set ways {}
set repair {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $way_cell && [regexp {u_way(\d+)$} [$inst getName] -> index]} {
    lappend ways [list $index $inst]
  } elseif {$master eq "emt_repair"} {
    lappend repair $inst
  }
}
set ways [lmap entry [lsort -integer -index 0 $ways] {lindex $entry 1}]
if {[llength $ways] != 4 || [llength $repair] != 1} {
  error "expected 4 ways and 1 repair partition, found [llength $ways] and [llength $repair]"
}

# Origins go on the M4 and M5 track pitch, so that the partitions' pins meet the top's
# tracks at R0 and at MY alike.
set pitch 0.048
proc on_pitch {value} {
  global pitch
  return [expr {$pitch * round($value / $pitch)}]
}

# PARTITION PLACES
if {$top_outline eq "quad"} {
  # W0 over W1 at the west edge and W2 over W3 at the east edge. The southern ways are
  # flipped north to south, so that every way's pins face the column and the request pins
  # of all four meet in the middle of the height. The column keeps what the ways leave, and
  # the repair partition stands in it under the north band.
  set way_master [[lindex $ways 0] getMaster]
  set way_width [ord::dbu_to_microns [$way_master getWidth]]
  set way_height [ord::dbu_to_microns [$way_master getHeight]]
  set centre [expr {$die_width / 2}]
  set south_y [on_pitch [expr {($die_height - 2 * $way_height - $row_gap) / 2}]]
  set north_y [expr {$south_y + $pitch * ceil(($way_height + $row_gap) / $pitch)}]
  set west_x [on_pitch $end_margin]
  set east_x [on_pitch [expr {$die_width - $end_margin - $way_width}]]
  set column_west [expr {$west_x + $way_width}]
  set column_east $east_x
  if {$south_y < 0 || $north_y + $way_height > $die_height || $column_east < $column_west} {
    error [format "ways of %.3f x %.3f um do not fit the %.1f x %.1f um quad" \
      $way_width $way_height $die_width $die_height]
  }
  foreach inst $ways x [list $west_x $west_x $east_x $east_x] y [list $north_y $south_y $north_y $south_y] \
      orientation {R0 MX MY R180} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
  }

  set repair [lindex $repair 0]
  set repair_width [ord::dbu_to_microns [[$repair getMaster] getWidth]]
  set repair_height [ord::dbu_to_microns [[$repair getMaster] getHeight]]
  if {$repair_width > $column_east - $column_west} {
    error [format "repair partition %.3f um is wider than the %.3f um centre column" $repair_width \
      [expr {$column_east - $column_west}]]
  }
  set repair_x [on_pitch [expr {$centre - $repair_width / 2}]]
  set repair_y [on_pitch [expr {$die_height - $north_band - $repair_height}]]
  place_macro -macro_name [$repair getName] -location [list $repair_x $repair_y] -orientation R0
  $repair setPlacementStatus FIRM

  puts [format "WAYS %.3f x %.3f um at x %.3f and %.3f, y %.3f and %.3f, %.3f um apart, column %.3f to %.3f um" \
    $way_width $way_height $west_x $east_x $south_y $north_y [expr {$north_y - $south_y - $way_height}] $column_west $column_east]
  puts [format "REPAIR %.3f x %.3f um at %.3f %.3f, %.3f um from each way, north band %.3f um" \
    $repair_width $repair_height $repair_x $repair_y [expr {$repair_x - $column_west}] \
    [expr {$die_height - $repair_y - $repair_height}]]
} else {
  # The centre column is centred on the root and each way stands one channel from its
  # neighbour, so the ends keep what the ways leave of the strip. W0 and W1 are placed R0
  # and W2 and W3 MY, so that every way's pins face the centre.
  set way_master [[lindex $ways 0] getMaster]
  set way_width [ord::dbu_to_microns [$way_master getWidth]]
  set way_height [ord::dbu_to_microns [$way_master getHeight]]
  set centre [expr {$die_width / 2}]
  set column_west [expr {$centre - $column_width / 2}]
  set column_east [expr {$centre + $column_width / 2}]
  set way_y [on_pitch [expr {($die_height - $way_height) / 2}]]
  set way_x [list \
    [expr {$column_west - 2 * $channel_width - 2 * $way_width}] \
    [expr {$column_west - $channel_width - $way_width}] \
    [expr {$column_east + $channel_width}] \
    [expr {$column_east + 2 * $channel_width + $way_width}]]
  # Where the settings ask for it, the ways stand from the repair partition outward, each at
  # most one channel from its neighbour on the pitch. Rounded each on its own, an origin can
  # leave a channel up to half a pitch wider than the channel width.
  if {[info exists channels_from_repair] && $channels_from_repair} {
    set repair_master [[lindex $repair 0] getMaster]
    set repair_west [on_pitch [expr {$centre - [ord::dbu_to_microns [$repair_master getWidth]] / 2}]]
    set repair_east [expr {$repair_west + [ord::dbu_to_microns [$repair_master getWidth]]}]
    set w1 [expr {$pitch * ceil(($repair_west - $channel_width - $way_width) / $pitch - 1e-6)}]
    set w0 [expr {$pitch * ceil(($w1 - $channel_width - $way_width) / $pitch - 1e-6)}]
    set w2 [expr {$pitch * floor(($repair_east + $channel_width) / $pitch + 1e-6)}]
    set w3 [expr {$pitch * floor(($w2 + $way_width + $channel_width) / $pitch + 1e-6)}]
    set way_x [list $w0 $w1 $w2 $w3]
  }
  set end_margin [lindex $way_x 0]
  if {$end_margin < 0 || $way_y < 0} {
    error [format "ways of %.3f x %.3f um do not fit the %.1f x %.1f um strip" \
      $way_width $way_height $die_width $die_height]
  }
  foreach inst $ways x $way_x orientation {R0 R0 MY MY} {
    place_macro -macro_name [$inst getName] -location [list [on_pitch $x] $way_y] -orientation $orientation
    $inst setPlacementStatus FIRM
  }

  set repair [lindex $repair 0]
  set repair_width [ord::dbu_to_microns [[$repair getMaster] getWidth]]
  set repair_height [ord::dbu_to_microns [[$repair getMaster] getHeight]]
  set site_width [ord::dbu_to_microns [$site getWidth]]
  if {$repair_width > $column_width + $site_width} {
    error [format "repair partition %.3f um is wider than the %.1f um centre column" $repair_width $column_width]
  }
  set repair_x [on_pitch [expr {$centre - $repair_width / 2}]]
  set repair_y [on_pitch [expr {($die_height - $repair_height) / 2}]]
  place_macro -macro_name [$repair getName] -location [list $repair_x $repair_y] -orientation R0
  $repair setPlacementStatus FIRM

  puts [format "WAYS %.3f x %.3f um at x %s, y %.3f, ends %.3f um" $way_width $way_height \
    [join [lmap x $way_x {format %.3f [on_pitch $x]}] " "] $way_y $end_margin]
  puts [format "REPAIR %.3f x %.3f um at %.3f %.3f, north and south bands %.3f um" \
    $repair_width $repair_height $repair_x $repair_y $repair_y]
}

# ROWS AND TAPS
# Rows stay in the channels and the centre column. The pieces left at the strip's ends and
# over and under the ways are too narrow for a tap and its cells, so they are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $block_halo -halo_width_y $block_halo \
  -row_min_width $min_row_piece -row_min_height $min_row_piece

# CLOCK PIN
# The clock enters at the centre of the north edge, the root of the tree, on a tree layer.
# The other pins are placed after the grid, on the tracks that its straps leave free.
place_pin -pin_name clk -layer $clock_pin_layer -location [list $centre $die_height] -force_to_die_boundary

save_stage 2_1_floorplan
