source flow/open_corners.tcl
open_stage 4_cts
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# SCAN CHAIN WIRES
# Where the settings give them a rule, the top's scan chain nets take it: every net of one
# driver and one load from a scan port through buffers, up to a partition pin or a register.
# Between channels such a net crosses a partition as one unbuffered run. Where the settings
# name a partition as the rule's west edge, a net with a pin west of it keeps the default.
if {[info exists scan_chain_rule]} {
  create_ndr -name scan_chain {*}$scan_chain_rule
  set block [ord::get_db_block]
  set chain_nets [dict create]
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} continue
    set nets [list [$bterm getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL" || [dict exists $chain_nets [$net getName]]} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} continue
      dict set chain_nets [$net getName] 1
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$master isSequential] || ![string match BUF* [$master getName]]} continue
        foreach other [[$iterm getInst] getITerms] {
          if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  set west_edge ""
  if {[info exists scan_chain_rule_west_edge]} {
    set west_edge [[[$block findInst $scan_chain_rule_west_edge] getBBox] xMin]
  }
  set ruled 0
  foreach name [dict keys $chain_nets] {
    set net [$block findNet $name]
    set west 0
    foreach iterm [$net getITerms] {
      if {$west_edge ne "" && [lindex [$iterm getAvgXY] 1] < $west_edge} {
        set west 1
      }
    }
    foreach bterm [$net getBTerms] {
      if {$west_edge ne "" && [[$bterm getBBox] xMin] < $west_edge} {
        set west 1
      }
    }
    if {$west} continue
    assign_ndr -ndr scan_chain -net $name
    incr ruled
  }
  puts "GROUTE scan chains: $ruled of [dict size $chain_nets] nets routed with $scan_chain_rule"
}

# GLOBAL ROUTE
# No overflow is accepted, so the router stops here on a congested layout.
global_route -congestion_report_file $out/reports/5_1_congestion.rpt -verbose

# TIMING REPAIR ON THE ROUTES
# Changed nets are routed again at the end of the incremental session.
estimate_parasitics -global_routing
htree_time
global_route -start_incremental
repair_design_nets
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
htree_time

# ANTENNAS
check_antennas -report_file $out/reports/5_1_antennas.txt

# FILLER AND DECAP
# Decap cells go in before detailed routing, which then keeps its wires clear of them.
filler_placement $fill_cells
global_connect
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}

report_stage 5_1_global_route
save_stage 5_1_global_route
