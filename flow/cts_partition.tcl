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

# CLOCK NETS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# The clock input of a buffer or of a clock gate
proc input_of {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

# SRAM CLOCK GATES
# Each SRAM's own gate stands beside the SRAM's clock pin, in the pin channel, so that the
# gated clock has no wire to speak of and the tree reaches the gate as it would the pin.
set gate_distance_limit 5.0
foreach pin [clock_pins 1] {
  regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> sram_name pin_name
  set sram_pin [[$block findInst $sram_name] findITerm $pin_name]
  set gate [[driver_of [$sram_pin getNet]] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "SRAM $sram_name is clocked by [$gate getName], not by a clock gate"
  }
  set box [$sram_pin getBBox]
  set macro_box [[$block findInst $sram_name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [[$gate getMaster] getHeight] / 2}]
  if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMin] - [[$gate getMaster] getWidth]}]
  } else {
    set x [$macro_box xMax]
  }
  $gate setLocation $x $y
}
detailed_placement
foreach pin [clock_pins 1] {
  regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> sram_name pin_name
  set sram_pin [[$block findInst $sram_name] findITerm $pin_name]
  set gate [[driver_of [$sram_pin getNet]] getInst]
  set gate_box [$gate getBBox]
  set box [$sram_pin getBBox]
  set distance [ord::dbu_to_microns [expr {abs(([$gate_box xMin] + [$gate_box xMax]) / 2 - ([$box xMin] + [$box xMax]) / 2) \
    + abs(([$gate_box yMin] + [$gate_box yMax]) / 2 - ([$box yMin] + [$box yMax]) / 2)}]]
  puts [format "SRAM CLOCK GATE %s: %s at %.1f um from the clock pin" $sram_name [$gate getName] $distance]
  if {$distance > $gate_distance_limit} {
    error "clock gate of $sram_name stands $distance um from its clock pin"
  }
}

# CLOCK TREE
# Clock wires are priced as the upper layers that the trunks take. The tool's own limits on
# skew and slew come from the make include of the tools.
set_wire_rc -clock -layers $clock_wire_layers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$::env(FLOW_TREE_LIMITS)
report_cts

# GATED SRAM CLOCKS
# The tree builder puts a buffer behind each SRAM's gate, whose one pin needs none. The
# buffer goes, so that the gate drives the SRAM's clock pin and is the leaf that the SRAM
# clocks below are moved by.
foreach pin [clock_pins 1] {
  regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> sram_name pin_name
  set sram_pin [[$block findInst $sram_name] findITerm $pin_name]
  while {1} {
    set net [$sram_pin getNet]
    set driver [[driver_of $net] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      break
    }
    if {![string match BUF* [[$driver getMaster] getName]] || [llength [$net getITerms]] != 2} {
      error "SRAM $sram_name is clocked through [$driver getName], not by its gate"
    }
    set upstream [[input_of $driver] getNet]
    puts "SRAM CLOCK $sram_name: buffer [$driver getName] behind the gate removed"
    $sram_pin disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $sram_pin connect $upstream
  }
}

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
# Each SRAM's gate is fed from an ancestor net of the tree, chosen so that the SRAM's clock
# pin behind the gate sees the clock about the set offset ahead of the flip-flops' mean. A
# feed buffer on that net drives the gates, so that the flip-flops below the net see one
# more pin and not the wires to the SRAMs. Repairs leave these cells as they are.
proc arrival_at {iterm} {
  lindex [clock_arrivals [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] SS] 0
}

set feeds {}
set feed_names {}
if {[llength [clock_pins 1]] > 0} {
  lassign [clock_arrivals [clock_pins] SS] flop_mean
  foreach pin [clock_pins 1] {
    regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> inst_name pin_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set gate [[driver_of [$iterm getNet]] getInst]
    set input [input_of $gate]
    set shift [expr {[arrival_at $iterm] - ($flop_mean - $sram_clock_lead)}]

    # ancestors from the gate's own clock net towards the root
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
    puts [format "SRAM CLOCK %s: %.1f ps late against the lead, gate %s to be fed from %s at %.1f ps, %.1f ps off" \
      [$inst getName] $shift [$gate getName] [$net getName] $arrival $miss]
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
    lappend feed_names [get_full_name $feed]
    incr index
  }
  detailed_placement
  estimate_parasitics -placement

  # FEEDS AS BUILT
  # A feed buffer's delay follows the wires to its gates, which the choice above could only
  # estimate. While its SRAMs' mean lead misses the set offset by more than the tolerance, a
  # feed buffer's input moves to the ancestor net whose arrival makes up the miss.
  for {set round 1} {$round <= 3} {incr round} {
    lassign [clock_arrivals [clock_pins] SS] flop_mean
    set moved 0
    foreach name $feed_names {
      set feed [$block findInst $name]
      set input [input_of $feed]
      set pins {}
      foreach gate_input [[[output_of $feed] getNet] getITerms] {
        if {![$gate_input isInputSignal]} continue
        foreach load [[[output_of [$gate_input getInst]] getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
          }
        }
      }
      lassign [clock_arrivals $pins SS] sram_mean
      set miss [expr {$sram_mean - ($flop_mean - $sram_clock_lead)}]
      if {abs($miss) <= $sram_lead_tolerance} continue
      set input_arrival [arrival_at [driver_of [$input getNet]]]
      set best {}
      set net [$input getNet]
      while {[set driver [driver_of $net]] ne {}} {
        set error [expr {abs($input_arrival - [arrival_at $driver] - $miss)}]
        if {$best eq {} || $error < [lindex $best 0]} {
          set best [list $error $net]
        }
        set net [[input_of [$driver getInst]] getNet]
      }
      lassign $best error net
      if {$net ne [$input getNet]} {
        puts [format "SRAM FEED %s round %d: SRAMs %.1f ps late against the lead, input moved to %s" \
          $name $round $miss [$net getName]]
        unset_dont_touch [get_cells $name]
        $input disconnect
        $input connect $net
        set_dont_touch [get_cells $name]
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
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
