# LIBRARIES
# The first flavour gives the flip-flops and clock buffers, and SLVT is left to logic.
set flavours {LVT SLVT}
# The full adder is barred here: mapped as a three-input XOR it took 105 to 130 ps at SS in
# the hash trees, twice as long as two XOR2 cells. The repair partition, with time to spare,
# keeps it for its area.
lappend dont_use_cells FAx1_ASAP7*
set macro_masters {}

# PARTITION ABSTRACTS
set way_cell emt_way
set block_masters [list $way_cell emt_repair]
set block_lefs [list build/$way_cell/$way_cell.lef build/emt_repair/emt_repair.lef]
if {[info exists ::env(FLOW_BLOCK_LEFS)]} {
  set block_lefs $::env(FLOW_BLOCK_LEFS)
}

# Timing views of the partitions at one corner (SS, TT, FF), beside their abstracts
proc block_libraries {corner} {
  global block_lefs
  return [lmap lef $block_lefs {format %s_%s.lib [file rootname $lef] $corner}]
}

# FLOORPLAN
# W0 | ch | W1 | ch | centre column | ch | W2 | ch | W3, symmetric about the clock root at
# the centre of the north edge. Four ways of 168 x 151 um, four 12 um channels and the 46 um
# column take 766 x 151 um, and 2 um ends and 1.5 um north and south margins make the
# 770 x 154 um strip, which is fixed at RTL freeze. Ways that come out narrower leave wider
# ends, because the column and the channels keep their widths.
set die_width 770.0
set die_height 154.0
set channel_width 12.0
set column_width 46.0
set block_halo 1.0                          ;# rows keep 1 um off the partitions
set min_row_piece 8.0                       ;# narrower pieces of rows are dropped
# Each way stands from the repair partition outward on the pitch, at most one channel from
# its neighbour. Rounded each on its own, the origins of releases 1.0 to 1.6 left three
# channels of 12.012 um.
set channels_from_repair 1

# CHANNELS
# A plain channel is the gap between two partitions' facing edges that holds only wires,
# buffers and stations. The gap between W1 and W2 is the centre column, whose bands over and
# under the repair partition hold the top's own logic rows, so it is no plain channel.
set channel_limit 12.0                      ;# um, the specification's
set channel_exclusions {
  {u_way1 u_way2} "the centre column, whose north and south bands hold the lookup input, issue stage, hit merge, result register, counters and APB slave"
}

# PINS
# Port patterns, their edge and their part of it as fractions of its length. The first rule
# that names a port places it. Lookups and results stand over the centre column.
set pin_rules {
  {lkp_*} top 0.472 0.528
  {res_*} bottom 0.472 0.528
  {apb_* scan_in[44] scan_out[44]} left 0.03 0.32
  {rst_n scan_en scan_in* scan_out*} left 0.35 0.64
  {lrn_*} left 0.67 0.97
}
set clock_pin_layer M7

# POWER GRID
set m5_strap_offset 0.3                     ;# um, M5 pairs at the partitions' 5.4 um pitch

# Orientation of each partition, which faces every way's pins to the centre
set partition_orientations {u_way0 R0 u_way1 R0 u_way2 MY u_way3 MY u_repair R0}

# BUMPS
# Each rail's bumps stand on a 50 um pitch, in columns that alternate VDD and VSS every
# 25 um and in rows 50 um apart, symmetric about the centre of the strip. M9 is thin, so
# each 16 um pad covers four M9 straps of its net, offset from the bump's centre as listed.
set bump_pitch 50.0
set bump_pad 16.0
set bump_straps {-6.0 -2.0 2.0 6.0}
set bump_strap_width 1.6

# Centres {net x y} of the bumps over the die, VDD columns through the centre
proc bumps {} {
  global die_width die_height bump_pitch
  set centre_x [expr {$die_width / 2}]
  set centre_y [expr {$die_height / 2}]
  set first_x [expr {$centre_x - $bump_pitch * floor($centre_x / $bump_pitch)}]
  set first_y [expr {$centre_y - $bump_pitch * floor($centre_y / $bump_pitch)}]
  set found {}
  foreach {net shift} [list VDD 0.0 VSS [expr {$bump_pitch / 2}]] {
    set x0 [expr {$first_x + $shift - ($first_x + $shift >= $bump_pitch ? $bump_pitch : 0)}]
    for {set x $x0} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
      for {set y $first_y} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
        lappend found [list $net $x $y]
      }
    }
  }
  return $found
}

# SCAN
# One set of chains per clock domain: six chains of clk on scan_in and scan_out bits 38 to
# 43, and one of apb_pclk on bit 44. The partitions' chains take the lower bits.
set scan_chains 7
set scan_domains {
  clk {38 39 40 41 42 43}
  apb_pclk {44}
}
set scan_chain_limit 600
set sync_first_stage_pattern {stage1_q}

# PLACEMENT
set place_density 0.60

# STATIONS
# Registers and clock gates by instance name, and the channel that holds them, named by the
# ways on either side of it (c for the centre column). Each way's stations and its reset
# register stand in the channel on its pin side, and the learn port and station in the two
# western channels.
set station_rules {
  {u_req_station0.* u_rsp_station0.* u_core_reset.way_reset_n*0* u_learn_port.*} {0 1}
  {u_req_station1.* u_rsp_station1.* u_core_reset.way_reset_n*1* u_learn_station.*} {1 c}
  {u_req_station2.* u_rsp_station2.* u_core_reset.way_reset_n*2*} {c 2}
  {u_req_station3.* u_rsp_station3.* u_core_reset.way_reset_n*3*} {2 3}
}

# LEARN INPUTS
set learn_receiver BUFx6f_ASAP7_75t_L      ;# first cell of each learn input in the channel
set learn_driver BUFx16f_ASAP7_75t_L       ;# last cell of each learn output in the channel

# LEARN PORT WIRES
# The learn inputs cross W0 as 170 um M6 runs behind the specification's BUFx4 driver, whose
# resistance more than the wire's sets their delay. The quad's rule, twice the width and
# spacing, raised a learn input's wire to 39 fF and its delay at sign-off from 87 to 99 ps
# (run r48). Twice the spacing alone keeps each neighbour a track away and took the wire to
# about 20 fF.
set learn_port_rule {-spacing {M4:M7 *2}}

# HOLD BUFFER RECOVERY
# The learn inputs took up to three hold buffers each on estimates, where their extracted
# hold at FF kept 23 to 45 ps with them and their setup at SS 14 to 19 ps (run r48). Their
# spare hold buffers are taken out, or given faster cells, after the last hold repair.
set hold_recovery_ports {lrn_cmd* lrn_valid}
set hold_recovery_guard 6.0                 ;# ps of FF hold kept above the margin, for new routes and the sign-off's extraction
set hold_recovery_cells {
  HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L
}

# SETUP ON EXTRACTED WIRES
# After the hold buffer recovery, setup is repaired once more on the extracted wires. The
# global routes' repair stops at the learn inputs while their hold buffers stand. It left the
# derivative's event counters under the margin in release 1.8 (run r51-1), and the strip's
# learn inputs at -20.1 ps on the flow's estimates and -5.1 ps at the sign-off in release
# 1.9's first layout (run r54-1).
set routed_setup_repair 1

# SETUP ECO
# The routed repair leaves a port's receiver as placed, and on a layout where the learn
# inputs' receiver-to-credits path still fails it cannot make up the loss. The ECO on the
# final database gives each LVT or RVT cell on up to this many failing setup paths its SLVT
# twin, receivers included. On release 1.11's first strip layout that was one receiver, 5.6
# ps on the flow's timer (run r61).
set eco_setup_paths 20

# ROUTING
# Clock nets keep to the H-tree's layers, over the partitions' M5.
set min_routing_layer M2
set max_routing_layer M7
set clock_routing_layers M6-M7

# EXTRACTION
# The sign-off's extraction against the flow's on the first routed layout of release 1.7 gave
# 1.24 +- 0.26 times the wire delay on the 200 longest nets, all long straight M6 runs (1.39
# +- 0.26 on release 1.4's strip), so nets with a long straight run are timed later after
# detailed routing, as in the quad and the derivative, on top of the constraints' 5% derate.
set long_run_length 100.0                   ;# um in one straight piece on one layer
set long_run_derate [expr {1.40 * 1.05}]

# OUTLINE
# The quad outline takes its own floorplan, pins, bumps and stations, and the surroundings
# of the tree measured on its own layout.
set top_outline strip
set top_design emt_top
set htree_surroundings_settings flow/settings/htree_surroundings.tcl
if {[info exists ::env(FLOW_OUTLINE)] && $::env(FLOW_OUTLINE) eq "quad"} {
  source flow/settings/emt_top_quad.tcl
}

# THREE-SLOT DERIVATIVE
if {[info exists ::env(FLOW_SLOTS)] && $::env(FLOW_SLOTS) == 3} {
  source flow/settings/emt_top_s3.tcl
}
