source flow/open.tcl
open_stage 2_2_scan
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows of the channels and the centre column, and M5 straps
# at the partitions' own pitch, which end at the partitions. M8 and M9 carry the current
# along the strip and from the bumps, and M6 and M7 are left to the signals and the clock
# tree.
define_pdn_grid -name core -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_strap_offset

# M8 pairs every 10.8 um, twice the partitions' strap pitch and centred on the strip's
# height, cross every partition strap. Their stacks take about 30% of the M6 tracks over a
# way, which leaves about 1,700 for the 500 or so nets that cross it.
set m8_width 1.6
set m8_pitch 10.8
set m8_pairs [expr {int(floor($die_height / $m8_pitch))}]
set m8_offset [expr {($die_height - ($m8_pairs - 1) * $m8_pitch - $m8_pitch / 2 - $m8_width) / 2}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset $m8_offset

# M9 straps stand under each bump pad, and take the current down to the M8 pairs there.
set first_column {}
foreach bump [bumps] {
  lassign $bump net x
  if {![dict exists $first_column $net] || $x < [dict get $first_column $net]} {
    dict set first_column $net $x
  }
}
dict for {net first} $first_column {
  foreach strap $bump_straps {
    set offset [expr {$first + $strap - $bump_strap_width / 2}]
    add_pdn_stripe -grid core -layer M9 -width $bump_strap_width -pitch $bump_pitch -offset $offset -nets $net
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stack's cuts on V5 to V7 need 45 nm of space, more than the default via arrays leave.
# Its M6 pad may be at most 0.64 um high, so under a 1.6 um M8 strap it keeps to four rows.
set stack_rows 4
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.08 -max_rows $stack_rows
# Closer M8 to M9 cuts fail the layout's wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# The partitions' supply pins are their M5 straps, joined to the M8 pairs above by stacks.
define_pdn_grid -name partitions -macro -cells $block_masters -grid_over_boundary
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.08 -max_rows $stack_rows

pdngen

# CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# PINS
# Placed after the grid, so that they keep off its straps and stacks. Lookups and results
# stand over the centre column on M5, the west edge's pins on M6, which crosses W0.
set taken {clk}
set edge_lengths [list top $die_width bottom $die_width left $die_height right $die_height]
foreach {patterns edge from to} $pin_rules {
  set names {}
  foreach port [get_ports $patterns] {
    set name [get_name $port]
    if {$name ni $taken} {
      lappend names $name
    }
  }
  lappend taken {*}$names
  set length [dict get $edge_lengths $edge]
  set_io_pin_constraint -pin_names $names -region $edge:[expr {$from * $length}]-[expr {$to * $length}]
}
place_pins -hor_layers M6 -ver_layers M5

save_stage 2_3_pdn
write_def $out/2_3_pdn.def
