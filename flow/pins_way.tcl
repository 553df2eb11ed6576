source flow/open.tcl
open_stage 2_3_pdn
set block [ord::get_db_block]

# BANDS
# South and north of the SRAM row, found from the placed SRAMs
set row_bottom inf
set row_top -inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set row_bottom [expr {min($row_bottom, [ord::dbu_to_microns [$box yMin]])}]
    set row_top [expr {max($row_top, [ord::dbu_to_microns [$box yMax]])}]
  }
}
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set bands [dict create south [list 1 [expr {$row_bottom - 2}]] north [list [expr {$row_top + 2}] [expr {$height - 1}]]]

# PINS
# Placed after the grid, so that they keep off its straps. The clock enters at the top of
# the request band, beside the SRAM clock pins.
set edges {east right west left north top south bottom}
foreach {patterns edge band} $pin_rules {
  lassign [dict get $bands $band] low high
  set_io_pin_constraint -pin_names [get_ports $patterns] -region [dict get $edges $edge]:$low-$high
}
place_pin -pin_name clk -layer M4 -location [list $width [expr {$row_bottom - 1}]] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5

save_stage 2_4_pins
