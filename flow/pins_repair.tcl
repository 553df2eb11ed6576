source flow/open.tcl
open_stage 2_3_pdn
set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]

# PINS
# Placed after the grid, so that they keep off its straps, which reach the north and south
# edges on M5. The clock enters within a micron of the middle of the north edge, the side
# of the clock root.
set_io_pin_constraint -pin_names clk -region top:[expr {$width / 2 - 1}]-[expr {$width / 2 + 1}]
set edges {east right west left north top south bottom}
foreach {patterns edge band} $pin_rules {
  set names [lmap port [get_ports $patterns] {expr {[get_name $port] eq "clk" ? [continue] : [get_name $port]}}]
  set_io_pin_constraint -pin_names $names -region [dict get $edges $edge]:*
}
# The top reaches the pins from M6 over the partition as well as from the side, and with
# pins on neighbouring tracks its vias there collide.
place_pins -hor_layers M4 -ver_layers M5 -min_distance $pin_spacing -min_distance_in_tracks

save_stage 2_4_pins
