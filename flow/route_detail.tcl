source flow/open_corners.tcl
open_stage 5_1_global_route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# DETAILED ROUTE
# A drawn clock tree stays held as special wiring while other nets are routed, and is
# released into ordinary wiring for extraction.
route_clean

# TIMING ON EXTRACTED WIRES
# The global routes' estimates put the clock late and leave some hold checks a few ps short
# once the wires are extracted, and detours can break a slew limit. Hold is repaired again to
# the full margin, which sign-off must see on the extracted wires. The changed nets are then
# routed again.
htree_release
time_extracted 5_2_route
report_stage 5_2_route_first
htree_hold

global_route -start_incremental
remove_fillers
repair_design_nets
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
filler_placement $fill_cells
global_connect
global_route -end_incremental
route_clean
check_placement

save_stage 5_2_route
