# PARTITION ABSTRACTS
set way_cell emt_way_s3
set block_masters [list $way_cell emt_repair]
if {![info exists ::env(FLOW_BLOCK_LEFS)]} {
  set block_lefs [list build/$way_cell/$way_cell.lef build/emt_repair/emt_repair.lef]
}

# FLOORPLAN
# The four-slot strip around four ways of 143.694 x 131.49 um: four 12 um channels, the
# 46 um centre column and 2 um ends make 672.8 um, and 1.555 um north and south margins
# 134.6 um, a 5.0:1 strip.
set top_design emt_top_s3
set die_width 672.8
set die_height 134.6
set channels_from_repair 1                   ;# no plain channel over 12 um on the pitch

# POWER GRID
# The channels' M5 pairs keep 0.36 um or more from the partitions' edges. At the four-slot
# offset one pair stood 0.34 um outside W0's pin edge, where the tree's wire to the way's
# clock pin rises to M6, and the tree could not reach the pin.
set m5_strap_offset 1.44

# PINS
# The lookup pins keep the four-slot strip's 43 um of edge.
set pin_rules {
  {lkp_*} top 0.468 0.532
  {res_*} bottom 0.468 0.532
  {apb_* scan_in[44] scan_out[44]} left 0.03 0.32
  {rst_n scan_en scan_in* scan_out*} left 0.35 0.64
  {lrn_*} left 0.67 0.97
}

# SCAN
# Each of the top's chains ends on the flop that the placement's stitch put last, near its
# scan_out pin. Ended where the walk along the tree ends, chain 38 ended in the channel between
# W2 and W3, 570 um from its pin, and its path to the pin in functional mode took 16 ps of the
# output ports' margin (run r51-2).
set scan_keep_last_flop 1

# LEARN PORT WIRES
# The strip's rule, twice the spacing at single width. Release 1.6 gave these nets twice the
# width as well, but the router drew each straight M6 run from a west pin as one tapered
# segment at the default width (run r47).
set learn_port_rule {-spacing {M4:M7 *2}}

# EXTRACTION
# The sign-off's extraction against the flow's on the first layout's 200 longest nets gave
# 1.26 +- 0.25 times the wire delay, the same offset as release 1.4's strip (1.39 +- 0.26),
# so the derivative's flow times nets with a long straight run later after detailed
# routing, as the quad's does.
set long_run_length 100.0                   ;# um in one straight piece on one layer
set long_run_derate [expr {1.40 * 1.05}]

# OUTLINE
# The taps are balanced on the surroundings measured on release 1.8's first routed layout,
# which shares the placement, the taps and the net rules of the final one.
set htree_surroundings_settings flow/settings/htree_surroundings_s3.tcl
