# PORT BUFFERS
set port_buffer BUFx2_ASAP7_75t_L

# CLOCK TREE
# LVT buffers, the flavour of the flip-flops. A partition's trunks take M4 and M5, so its
# clock wires are priced as those layers. The top's settings name its own layers.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_gate_master ICGx3_ASAP7_75t_L
if {![info exists clock_routing_layers]} {
  set clock_routing_layers M4-M5
}
set clock_wire_layers {M4 M5}

# SRAM CLOCKS
# The SRAMs are clocked ahead of the flip-flops' mean at SS, so that their input hold is
# met by the clock.
set sram_clock_lead 50
set sram_feed_buffer BUFx8_ASAP7_75t_L
set sram_feed_delay 50                      ;# the feed buffer and its wires to the SRAMs' gates at SS
set sram_lead_tolerance 8                   ;# the SRAMs of one feed buffer, mean against the lead at SS

# TIMING REPAIR
# The port budgets already carry the interface hold need, so the hold margin covers only
# what flat timing across the levels finds worse inside a block than alone (4 to 6 ps), and
# the flow's extraction reading hold at FF about 1 ps better than sign-off's.
set setup_margin 10
set hold_margin 8
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# FILLER
# Rows of each threshold flavour need their own fillers, so every flavour of the level gets
# the decap and filler cells, widest first.
set fill_cells {}
foreach flavour [lsort -unique [concat $flavours RVT]] {
  set tag [string map {VT ""} $flavour]
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
