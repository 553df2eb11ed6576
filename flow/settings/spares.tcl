# SPARE CELLS
# Every spare takes this prefix, so that the scan stitch, the checks and an ECO find them
# by name.
set spare_prefix spare_

# Cells of one group and their count, the level's first flavour. ASAP7 has no multiplexer
# cell, so an AO22 with one of the group's inverters on its select stands in for one. The
# flip-flop is the scan twin that scan replacement uses.
set spare_cells {
  INVx1_ASAP7_75t_L 2
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2
  AOI21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  AOI22x1_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 1
  BUFx2_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_L           ;# one a group, on every spare input
set spare_clock_port clk                    ;# the ungated core clock, before the tree

# A way's own logic is mostly parity trees and key compares, so its groups also get one
# exclusive-or.
set spare_extra_cells {
  emt_way {XOR2x1_ASAP7_75t_L 1}
}

# PLACES
# A group stands beside the instance nearest the centre of what its anchor finds:
#   cells PATTERN          instances by name (registers and clock gates keep their RTL names)
#   readers PATTERN        the logic that reads those registers' outputs
#   band PATTERN K N       the K-th of N slices, south to north, of the instances by name
#   grid COLUMN ROW C R    a point of a grid of C by R over the core
set spare_groups {}

# Way: both read registers of each slot and the parity checks and key compares behind them,
# in and beside the slot's pin channel, for the slots of the build
set spare_way_slots [expr {[info exists ::env(FLOW_SLOTS)] ? $::env(FLOW_SLOTS) : 4}]
for {set slot 0} {$slot < $spare_way_slots} {incr slot} {
  foreach copy {primary mirror} {
    dict lappend spare_groups emt_way \
      slot${slot}_${copy}_read [list cells u_slot${slot}.u_${copy}_word.*] \
      slot${slot}_${copy}_check [list readers u_slot${slot}.u_${copy}_word.*]
  }
}

# Repair partition: three columns by six bands across its rows
for {set row 0} {$row < 6} {incr row} {
  for {set column 0} {$column < 3} {incr column} {
    dict lappend spare_groups emt_repair grid_${column}_${row} [list grid $column $row 3 6]
  }
}

# Top: the request station (key) and the response station of each way in its channel,
# each in a south and a north half, and the lookup input, issue, hit merge and result in
# the centre column
for {set way 0} {$way < 4} {incr way} {
  foreach station {req rsp} {
    foreach half {0 1} {
      dict lappend spare_groups emt_top \
        ${station}_station${way}_$half [list band u_${station}_station${way}.* $half 2]
    }
  }
}
foreach unit {lookup_input issue hit_merge result} {
  dict lappend spare_groups emt_top $unit [list cells u_$unit.*]
}
