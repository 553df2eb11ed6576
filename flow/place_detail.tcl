source flow/open.tcl
open_stage 3_2_scan_stitch
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# SPARE CELLS
# The chains are already stitched, so the spare flip-flops stay off them.
source flow/spares.tcl

# ELECTRICAL REPAIR
# This also builds the buffer tree of scan_en.
estimate_parasitics -placement
repair_design

# LEGAL PLACES
detailed_placement
check_placement

# SUPPLY OF THE NEW CELLS
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
file mkdir $out/reports
report_worst_slack -max > $out/reports/3_place_worst_slack.txt
report_tns > $out/reports/3_place_tns.txt
report_wns > $out/reports/3_place_wns.txt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $out/reports/3_place_setup.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $out/reports/3_place_setup_ends.txt
report_design_area
report_worst_slack -max
report_wns
report_tns

save_stage 3_3_place
write_def $out/3_3_place.def
write_verilog -remove_cells [list $tap_master] $out/3_3_place.v
