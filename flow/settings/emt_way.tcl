# LIBRARIES
# The first flavour gives the flip-flops and clock buffers, and SLVT is left to logic.
set flavours {LVT SLVT}
# The full adder is barred here: mapped as a three-input XOR it took 105 to 130 ps at SS in
# the hash trees, twice as long as two XOR2 cells. The repair partition, with time to spare,
# keeps it for its area.
lappend dont_use_cells FAx1_ASAP7*
set macro_masters {fakeram_256x128}

# FLOORPLAN
set target_utilization 0.52
set utilization_tolerance 0.03
set partition_height 151.0
set partition_width 166.644                 ;# frozen outline

# PINS
# Port patterns, their edge, and their part of the edge: south or north of the SRAM row.
# The east edge faces the centre of the strip, for the copies placed R0 and MY alike.
set pin_rules {
  {clk req_* rst_n scan_en scan_in*} east south
  {rsp_* scan_out*} east north
}

# SCAN
# The number of chains is that of the scan_in ports of the RTL.
set scan_chain_limit 600
set sync_first_stage_pattern {stage1_q}
set scan_keep_last_flop 1                    ;# the placement's chain end beside scan_out stays last

# PLACEMENT
# Cells take about an eighth of the free area. At the placer's usual density of 0.6 they
# heaped up in the response band and left the pin channels empty; at 0.35 they fill the
# channels beside the SRAM pins, as planned, and the slack is a little better.
set place_density 0.35

# ROUTING
set min_routing_layer M2
set max_routing_layer M5

# SRAM ROW
# Slot s reads primary SRAM 2s (u_sram_p<s>) and mirror SRAM 2s+1 (u_sram_m<s>).
set slots_per_bucket 4
proc sram_index {name} {
  if {![regexp {u_sram_([pm])([0-9])} $name -> copy slot]} {
    return -1
  }
  return [expr {2 * $slot + ($copy eq "m")}]
}
set macro_halo 1.0

# The plan's pin channel is about 8 um; the floorplan stops below 7.5 um, where the rows
# left between the halos are narrower than 5.5 um.
set min_pin_channel 7.5

# THREE-SLOT DERIVATIVE
if {[info exists ::env(FLOW_SLOTS)] && $::env(FLOW_SLOTS) == 3} {
  source flow/settings/emt_way_s3.tcl
}
