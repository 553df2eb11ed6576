# A placed way whose first pin channel is blocked on M3 and M5 over all but its outer
# micron on each side, routed as the flow routes it.
source flow/open.tcl
open_stage 3_3_place
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set primary [[$block findInst u_sram_p0.u_macro] getBBox]
set mirror [[$block findInst u_sram_m0.u_macro] getBBox]
set x0 [expr {[$primary xMax] + 1000}]
set x1 [expr {[$mirror xMin] - 1000}]
foreach layer {M3 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x0 [$primary yMin] $x1 [$primary yMax]
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_route -allow_congestion
write_db $out/case_pin_channel_blocked.odb
