set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
source flow/settings/kit.tcl
source flow/settings/$level.tcl
source flow/settings/backend.tcl
source flow/settings/clock_top.tcl
source flow/htree_wires.tcl
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES AT THE SLOW AND FAST CORNERS
# Hold is repaired at both corners in one session.
define_corners SS FF
foreach corner {SS FF} {
  foreach file [concat [level_libraries $corner] [block_libraries $corner]] {
    read_liberty -corner $corner $file
  }
}

read_db $out/4_1_htree.odb
if {[info exists ::env(FLOW_OPT_CONFIG_$level)]} {
  set_opt_config {*}$::env(FLOW_OPT_CONFIG_$level)
}
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_layout_dont_use
clock_wire_rc
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $htree_layers -]

# PORT BUFFERS
# Every switching port meets a buffer first, as at the partitions.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# LEARN OUTPUT DRIVERS
# A learn output keeps 318 ps of the period after its 515 ps budget, for 170 um of wire over
# W0 and about 45 ps of OCV, and its register stands at the far end of the top's tree, some
# 40 to 55 ps after the mean clock arrival (run r36). The port's buffer becomes a strong
# driver at the channel's west edge that repairs keep, with the port's wire, and the
# buffers between it and the logic that feeds it go. Repair had strung up to five buffers
# there, 130 ps at SS (run r32).
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set driver_master [[ord::get_db] findMaster $learn_driver]
foreach bterm [$block getBTerms] {
  if {![string match lrn_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
  set port_net [$bterm getNet]
  set driver [net_driver $port_net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "[$bterm getName] is not driven by a port buffer"
  }
  set driver [$driver getInst]
  $driver swapMaster $driver_master
  set input [$driver findITerm A]
  set removed 0
  while {1} {
    set upstream [net_driver [$input getNet]]
    if {$upstream eq ""} break
    set buffer [$upstream getInst]
    set feeds [$upstream getNet]
    if {![string match BUF* [[$buffer getMaster] getName]] || [llength [$feeds getITerms]] != 2} break
    set source [[$buffer findITerm A] getNet]
    $input disconnect
    $input connect $source
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $feeds
    incr removed
  }
  set_dont_touch [get_cells [$driver getName]]
  set_dont_touch [get_nets [$port_net getName]]
  puts "CTS learn output [$bterm getName]: driven by [$driver getName] ($learn_driver), $removed buffers ahead of it removed"
}
detailed_placement

# LEARN PORT WIRES
# Where the level's settings give the learn port's wires a rule of their own, every learn
# port net takes it, inputs and outputs.
if {[info exists learn_port_rule]} {
  create_ndr -name learn_port {*}$learn_port_rule
  set ruled 0
  foreach bterm [$block getBTerms] {
    if {[string match lrn_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      assign_ndr -ndr learn_port -net [[$bterm getNet] getName]
      incr ruled
    }
  }
  puts "CTS learn port: $ruled nets routed with $learn_port_rule"
}

# TREE NETS
# The top logic's tap net, the APB clock's port net, and every net behind a clock gate on
# them. A gated net gets a tree only if it is listed.
set apb_port [get_name [lindex [get_property [get_clocks apb_clk] sources] 0]]
set tree_nets [list clock_top [[[$block findBTerm $apb_port] getNet] getName]]
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict lappend gated_nets [[[$inst findITerm CLK] getNet] getName] [[$inst findITerm GCLK] getNet]
  }
}
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  set net [lindex $tree_nets $index]
  if {[dict exists $gated_nets $net]} {
    foreach gated [dict get $gated_nets $net] {
      lappend tree_nets [$gated getName]
    }
  }
}
puts "CTS [llength $tree_nets] tree nets: [join $tree_nets { }]"

# TOP-LOGIC TREE
# The tree builder is told the nets, so it leaves the H-tree as it stands and builds the
# top logic's tree below the top tap and the APB clock's tree below its pin. The nets
# behind the clock gates are built first, so that the trees from the tap and the APB clock
# pin balance each gate's own tree against the flip-flops that they reach directly.
clock_tree_synthesis -clk_nets [lrange $tree_nets 2 end] -apply_ndr none {*}$::env(FLOW_TREE_LIMITS)
clock_tree_synthesis -clk_nets [lrange $tree_nets 0 1] -apply_ndr none {*}$::env(FLOW_TREE_LIMITS)
set_propagated_clock [all_clocks]

# TOP DELAY LINE
# The top logic's tree is shallower than a way's, so a line of buffers after its root
# buffer brings the top's flip-flops to the ways' mean arrival at SS. Each buffer goes in
# next to the root, and the last one is taken out again where the top came out farther
# from the ways with it than without it.
proc top_flop_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$total / $count}
}

estimate_parasitics -placement

htree_time
set way_depth [tree_depth $way_cell]
set way_taps [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $way_cell} continue
  get_property [get_pins [$inst getName]/clk] arrival_max_rise
}]
set top_target [expr {[tcl::mathop::+ {*}$way_taps] / [llength $way_taps] + $way_depth + $top_line_offset}]
set root [$block findInst clock_top_root]
set root_net [[$root findITerm Y] getNet]
set top_mean [top_flop_mean]
set line 0
while {$top_mean < $top_target - $delay_line_step / 2} {
  set before $top_mean
  set name clock_top_delay$line
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $top_root_buffer] $name]
  $buffer setLocation {*}[$root getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $root_net
  incr line
  estimate_parasitics -placement
  htree_time
  set top_mean [top_flop_mean]
  if {abs($top_mean - $top_target) > abs($before - $top_target)} {
    unset_dont_touch [get_cells $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $root_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr line -1
    estimate_parasitics -placement
    htree_time
    set top_mean [top_flop_mean]
    break
  }
}
for {set index 0} {$index < $line} {incr index} {
  set_dont_touch [get_cells clock_top_delay$index]
}
puts [format "CTS top delay line: %d buffers, top flip-flops at %.1f ps, aimed at %.1f ps (ways' tree %.1f ps below the taps, offset %.1f ps)" \
  $line $top_mean $top_target $way_depth $top_line_offset]

# SCAN CHAINS ALONG THE TREE
# As at the partitions, each domain's chains are stitched again along its own tree, so that
# a link's flops share a leaf buffer where they can. Chain lengths and scan ports stay as the
# placement's stitch left them.
source flow/scan_restitch.tcl

# CONSTRAINTS AGAIN
# The port budgets count from the mean clock arrival at the registers, which exists only
# now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# TIMING REPAIR
# Setup at the slow corner and hold at both, on placement estimates
detailed_placement
estimate_parasitics -placement
htree_time
repair_design
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement

# SUPPLY OF THE NEW CELLS
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# REPORTS
estimate_parasitics -placement
htree_time
file mkdir $out/reports
set summary [open $out/reports/4_cts_timing.txt w]
foreach {check corner} {max SS min SS min FF} {
  set scene [sta::find_scene $corner]
  set worst [expr {[sta::worst_slack_scene $scene $check] * 1e12}]
  set total [expr {[sta::total_negative_slack_scene_cmd $scene $check] * 1e12}]
  puts $summary [format "%s %s: WNS %.1f ps, TNS %.1f ps" [expr {$check eq "max" ? "SETUP" : "HOLD"}] $corner $worst $total]
}

# Latency and skew of the top's own flops of the core clock, from the clock pin, late at SS
set latencies {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {[get_property [get_property $pin instance] is_macro]} continue
  lappend latencies [get_property $pin arrival_max_rise]
}
set latest [tcl::mathfunc::max {*}$latencies]
set earliest [tcl::mathfunc::min {*}$latencies]
puts $summary [format "CLOCK top flops: %d, insertion %.1f to %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
  [llength $latencies] $earliest $latest $insertion_limit [expr {$latest - $earliest}] $skew_limit]
close $summary
puts [exec cat $out/reports/4_cts_timing.txt]
report_clock_skew > $out/reports/4_cts_skew.txt
report_clock_latency > $out/reports/4_cts_latency.txt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $out/reports/4_cts_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $out/reports/4_cts_hold.txt

write_db $out/4_cts.odb
write_def $out/4_cts.def
