# FLOORPLAN
# Two columns of two ways face a centre column: W0 over W1 on the west, placed R0 and MX,
# and W2 over W3 on the east, placed MY and R180. The height is two ways, the gap between
# their rows and 1.3 um margins, and the width keeps the strip's area (118,584 um2). The
# centre column takes what the two way columns leave, and the repair partition stands in
# it between the request stations and the north band.
set top_outline quad
set top_design emt_top_quad
set die_width 388.8
set die_height 305.0
set end_margin 1.5                          ;# um between the ways and the east and west edges
# The ways' abstracts block M1 to M5 to their edges, so the rows of ways stand ten M4
# tracks apart; abutting, the router flagged the blockages' spacing.
set row_gap 0.48
set north_band 42.0                         ;# um of the column over the repair partition

# PINS
# Lookups and results stand over the centre column. On the west edge, the learn port's pins
# are centred on the gap between the western ways' request stations, the APB's face the
# south and the scan pins the north.
set pin_rules {
  {lkp_*} top 0.445 0.555
  {res_*} bottom 0.445 0.555
  {apb_* scan_in[44] scan_out[44]} left 0.03 0.30
  {lrn_*} left 0.41 0.59
  {rst_n scan_en scan_in* scan_out*} left 0.63 0.95
}

set partition_orientations {u_way0 R0 u_way1 MX u_way2 MY u_way3 R180 u_repair R0}

# CHANNELS
# The centre column between the columns of ways holds the station strips along each way's
# pin edge, the learn port and the north band's lookup input and issue stage in rows of their
# own, so the gaps across it are no plain channels.
set channel_exclusions {
  {u_way0 u_way2} "the centre column, with the northern ways' station strips, the repair partition and the north band"
  {u_way1 u_way3} "the centre column, with the southern ways' station strips and the repair partition's request and event registers"
}

# BUMPS
# The strip's pitches, with the rows 25 um off the centre, so that no pad leaves the die.
proc bumps {} {
  global die_width die_height bump_pitch
  set centre_x [expr {$die_width / 2}]
  set centre_y [expr {$die_height / 2 + $bump_pitch / 2}]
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

# STATIONS
# Each way's request and response stations and its reset register stand in a strip of the
# column along the way's pin edge, level with the pins that they serve. The learn port
# stands in the west strip between the western ways' request stations. The registers that
# drive the repair partition's requests and take its events stand under its south edge,
# within the 40 um that its budgets allow. The lookup input, the hashes and the issue stage
# stand in the north band, between the northern ways' response strips, under the lookup pins
# and over the repair partition's write port.
set station_width 12.0                      ;# um from the way's pin edge
set station_reach 6.0                       ;# um above and below the pins served
set station_rules {
  {u_req_station0.* u_rsp_station0.* u_core_reset.way_reset_n*0*} u_way0
  {u_req_station1.* u_rsp_station1.* u_core_reset.way_reset_n*1*} u_way1
  {u_req_station2.* u_rsp_station2.* u_core_reset.way_reset_n*2*} u_way2
  {u_req_station3.* u_rsp_station3.* u_core_reset.way_reset_n*3*} u_way3
  {u_learn_port.*} learn
  {u_hit_merge.rep_* u_config.gen_counter?[345]?.u_counter.increment_q*} u_repair
  {u_lookup_input.* u_issue.*} north
}
set repair_station_depth 28.0               ;# um under the repair partition's south edge

# LEARN PORT WIRES
# The strip's rule and hold buffer recovery. Up to release 1.8 the quad's learn nets carried
# twice the width as well, but the router drew each straight M6 run from a west pin as one
# tapered segment at the default width.

# SLEW ON EXTRACTED WIRES
# The sign-off's extraction gave the quad's long straight M6 runs 1.17 +- 0.22 times the
# flow's wire delay (run r54-1), and one INVx1 driving a 115 um run reached 323 ps of slew at
# the sign-off against the 320 ps limit (run r54-6). Slew is repaired on the extracted wires
# with a margin of 20%.
set routed_slew_margin 20

# H-TREE
set htree_surroundings_settings flow/settings/htree_surroundings_quad.tcl

# EXTRACTION
# Nets with a long straight run are timed later after detailed routing, by the sign-off's
# extraction against the flow's on release 1.4's top (1.39 times on the 200 longest nets),
# on top of the constraints' 5% derate.
set long_run_length 100.0                   ;# um in one straight piece on one layer
set long_run_derate [expr {1.40 * 1.05}]
