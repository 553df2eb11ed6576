# PARTITION ABSTRACTS
set way_master emt_way_s3
set block_masters [list $way_master emt_repair]
if {![info exists ::env(FLOW_BLOCK_LEFS)]} {
  set block_lefs [list build/$way_master/$way_master.lef build/emt_repair/emt_repair.lef]
}

# FLOORPLAN
# The strip of the four-slot block around four ways of 143.1 x 132.03 um: four 12 um
# channels, a 52 um centre column and 2 um ends make 676.4 um, and 1.535 um north and south
# margins 135.1 um, a 5.0:1 strip. The column is 6 um wider than the four-slot strip's,
# because the bands over and under the repair partition are 19 um shorter and hold the same
# logic.
set top_design emt_top_s3
set die_width 676.4
set die_height 135.1
set column_width 52.0

# PINS
# The lookup pins keep the four-slot strip's 43 um of edge.
set pin_rules {
  {lkp_*} top 0.468 0.532
  {res_*} bottom 0.468 0.532
  {apb_* scan_in[44] scan_out[44]} left 0.03 0.32
  {rst_n scan_en scan_in* scan_out*} left 0.35 0.64
  {lrn_*} left 0.67 0.97
}

# OUTLINE
# No final layout of the derivative has been measured yet, so its taps are balanced on the
# drawn wires alone.
set htree_surroundings_settings flow/settings/htree_surroundings_s3.tcl
