source flow/open.tcl
open_stage 2_4_pins

# GLOBAL PLACEMENT
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_placement -timing_driven -density $place_density

save_stage 3_1_global_place
