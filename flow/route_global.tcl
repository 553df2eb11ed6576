source flow/open_corners.tcl
open_stage 4_cts
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# GLOBAL ROUTE
# No overflow is accepted, so the router stops here on a congested layout.
global_route -congestion_report_file $out/reports/5_1_congestion.rpt -verbose

# TIMING REPAIR ON THE ROUTES
# Changed nets are routed again at the end of the incremental session.
estimate_parasitics -global_routing
htree_time
global_route -start_incremental
repair_design_nets
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
htree_time

# ANTENNAS
check_antennas -report_file $out/reports/5_1_antennas.txt

# FILLER AND DECAP
# Decap cells go in before detailed routing, which then keeps its wires clear of them.
filler_placement $fill_cells
global_connect
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}

report_stage 5_1_global_route
save_stage 5_1_global_route
