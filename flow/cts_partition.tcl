source flow/open_corners.tcl
open_stage 3_3_place 0
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# PORT BUFFERS
# Every switching port meets a buffer first, so that the partition's pins see one known load
# and drive. The scan enable, held constant by the constraints, already has its buffer tree.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement

# CLOCK GATES
# Each gate drives a subtree of its own. The wrapper's RVT gate of the smallest size takes
# about 43 ps at SS, and its LVT twin of three times the drive about 18 ps.
set gate_master [[ord::get_db] findMaster $clock_gate_master]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}
detailed_placement

# CLOCK TREE
# Clock wires are priced as the upper layers that the trunks take. The tool's own limits on
# skew and slew come from the make include of the tools.
set_wire_rc -clock -layers $clock_wire_layers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$::env(FLOW_TREE_LIMITS)
report_cts

# SCAN CHAINS ALONG THE TREE
# The chains are stitched again so that each link's flops share a leaf buffer where they
# can. Chain lengths and scan ports stay as the placement's stitch left them.
source flow/scan_restitch.tcl

# CONSTRAINTS ON THE TREE
# The port budgets count from the flip-flops' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCKS
# The tree builder balances the SRAMs with the flip-flops, each SRAM on a leaf buffer of its
# own (one is added where the leaf also drives flip-flops). Each leaf buffer, which stays
# beside its SRAM, is then fed from an ancestor net chosen so that its SRAM clock arrives
# about the set offset ahead of the flip-flops' mean. A feed buffer on that net drives the leaves,
# so that the flip-flops below the net see one more pin and not the wires to the SRAMs.
# Repairs leave these buffers as they are.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc arrival_at {iterm} {
  lindex [clock_arrivals [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] SS] 0
}

set feeds {}
if {[llength [clock_pins 1]] > 0} {
  lassign [clock_arrivals [clock_pins] SS] flop_mean
  foreach pin [clock_pins 1] {
    regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> inst_name pin_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    if {[llength [[$iterm getNet] getITerms]] > 2} {
      insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list $pin] \
        -buffer_name [$inst getName]_clock -net_name [$inst getName]_clock
    }
    set leaf [[driver_of [$iterm getNet]] getInst]
    set input [input_of $leaf]
    set shift [expr {[arrival_at $iterm] - ($flop_mean - $sram_clock_lead)}]

    # ancestors from the leaf's own input net towards the root
    set feed_arrival [arrival_at [driver_of [$input getNet]]]
    set best {}
    set parent [[driver_of [$input getNet]] getInst]
    set net [[input_of $parent] getNet]
    while {[set driver [driver_of $net]] ne {}} {
      set arrival [arrival_at $driver]
      set miss [expr {abs($feed_arrival - $arrival - $sram_feed_delay - $shift)}]
      if {$best eq {} || $miss < [lindex $best 0]} {
        set best [list $miss $net $arrival]
      }
      set net [[input_of [$driver getInst]] getNet]
    }
    lassign $best miss net arrival
    dict lappend feeds [$net getName] $input
    puts [format "SRAM CLOCK %s: %.1f ps late against the lead, leaf %s to be fed from %s at %.1f ps" \
      [$inst getName] $shift [$leaf getName] [$net getName] $arrival]
  }

  set index 0
  dict for {name inputs} $feeds {
    set net [$block findNet $name]
    foreach input $inputs {
      $input disconnect
      $input connect $net
    }
    set pins [lmap input $inputs {get_pins [[$input getInst] getName]/[[$input getMTerm] getName]}]
    set feed [insert_buffer -buffer_cell $sram_feed_buffer -load_pins $pins \
      -buffer_name sram_feed$index -net_name sram_feed$index]
    set_dont_touch $feed
    set_dont_touch [get_cells [lmap input $inputs {[$input getInst] getName}]]
    incr index
  }
  detailed_placement
  estimate_parasitics -placement
}

# TIMING REPAIR
# Hold is repaired at SS and FF together. The kit's delay cells, barred from synthesis,
# give hold repair up to twice a buffer's delay for the same area at FF.
repair_design_nets
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# SUPPLY OF THE NEW CELLS
global_connect

report_stage 4_cts
save_stage 4_cts
