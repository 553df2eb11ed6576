set database $::env(CHECK_DATABASE)
set report_file $::env(CHECK_REPORT)
set lines {}
set failures 0

proc report {ok target detail} {
  global failures lines
  lappend lines "[expr {$ok ? "PASS" : "FAIL"}] $target: $detail"
  if {!$ok} {
    incr failures
  }
}

proc finish {} {
  global lines report_file failures
  file mkdir [file dirname $report_file]
  set file [open $report_file w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  if {$failures > 0} {
    error "$failures H-tree checks failed"
  }
}

if {![file exists $database]} {
  report 0 inputs "missing database $database"
  finish
}

# LIBRARIES AND DATABASE AT THE SLOW CORNER
set level emt_top
source flow/settings/kit.tcl
source flow/settings/emt_top.tcl
source flow/settings/clock_top.tcl
set_thread_count $::env(CHECK_THREADS)
foreach file [concat [level_libraries SS] [block_libraries SS]] {
  read_liberty $file
}
read_db $database
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $htree_layers -]
read_sdc constraints/emt_top.func.sdc
source $platform_dir/setRC.tcl
clock_wire_rc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
lappend lines "H-tree taps of $database, late rising arrivals at SS"

# TAPS
# A tap is a load of a tap driver. Every partition clock pin must be one, or be reached from
# one through its delay line alone, and the top logic's tree root is the other.
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set taps [dict create]
foreach inst [$block getInsts] {
  if {![string match clock_htree_*_drive [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [input_loads $net] {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set reached [$iterm getInst]
    while {[string match clock_htree_*_delay* [$reached getName]]} {
      set next [input_loads [[$reached findITerm Y] getNet]]
      if {[llength $next] != 1} break
      set reached [[lindex $next 0] getInst]
    }
    dict set taps [$reached getName] $pin
  }
}
set partitions 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr partitions
  report [dict exists $taps [$inst getName]] "tap [$inst getName]" \
    [expr {[dict exists $taps [$inst getName]] ? "clock pin fed by a tap driver" : "clock pin fed by no tap driver"}]
}
set top_taps [expr {[dict size $taps] - $partitions}]
report [expr {$top_taps == 1}] "tap top" "$top_taps top-logic taps, 1 expected"
if {[dict size $taps] < 2} {
  report 0 spread "[dict size $taps] taps found"
  finish
}

# ARRIVALS
set clock_port [get_name [lindex [get_property [get_clocks core_clk] sources] 0]]
proc arrivals {} {
  global taps
  set found [dict create]
  dict for {name pin} $taps {
    dict set found $name [get_property [get_pins $pin] arrival_max_rise]
  }
  return $found
}

proc spread_of {arrivals} {
  set values [dict values $arrivals]
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# The spread is judged on placement estimates, on which the tree was folded. Global routes
# see the layers and detours of the long folds and are shown beside them.
estimate_parasitics -placement
set placed [arrivals]
global_route -allow_congestion
estimate_parasitics -global_routing
set routed [arrivals]

lappend lines [format "%-10s %-24s %14s %14s" tap pin placement "global routes"]
dict for {name pin} $taps {
  lappend lines [format "%-10s %-24s %11.1f ps %11.1f ps" $name $pin [dict get $placed $name] [dict get $routed $name]]
}
lappend lines [format "root-to-tap latency from the %s pin: %.1f to %.1f ps on placement estimates" $clock_port \
  [tcl::mathfunc::min {*}[dict values $placed]] [tcl::mathfunc::max {*}[dict values $placed]]]

set spread [spread_of $placed]
report [expr {$spread <= $htree_spread_limit}] spread [format "%.1f ps on placement estimates, limit %.0f ps" $spread $htree_spread_limit]
lappend lines [format "spread on global routes %.1f ps, not judged: the long folds move by several ps from one route to the next" \
  [spread_of $routed]]

# EXTRACTED WIRES
# A routed database comes with its extracted parasitics, and the spread on them is judged too.
if {[info exists ::env(HTREE_PARASITICS)] && $::env(HTREE_PARASITICS) ne ""} {
  if {![file exists $::env(HTREE_PARASITICS)]} {
    report 0 inputs "missing parasitics $::env(HTREE_PARASITICS)"
    finish
  }
  read_spef $::env(HTREE_PARASITICS)
  set extracted [arrivals]
  dict for {name pin} $taps {
    lappend lines [format "%-10s %-24s %11.1f ps extracted" $name $pin [dict get $extracted $name]]
  }
  set spread [spread_of $extracted]
  report [expr {$spread <= $htree_spread_limit}] spread-extracted \
    [format "%.1f ps on the extracted wires of %s, limit %.0f ps" $spread $::env(HTREE_PARASITICS) $htree_spread_limit]
}

# LAYERS
# Below M6 a tree net may reach down to its pins, and hop under the grid's via stacks for a
# few microns. Its guides there that lie farther than a few gcells from its pins are added
# up along their length.
set pin_reach [ord::microns_to_dbu 3.0]
set trunk_layers [lmap name $htree_layers {[[ord::get_db_tech] findLayer $name] getRoutingLevel}]
set trunk_nets 0
set worst_net ""
set worst_length 0.0
foreach net [$block getNets] {
  if {![string match clock_htree_* [$net getName]]} continue
  incr trunk_nets
  set pins [lmap iterm [$net getITerms] {$iterm getBBox}]
  set off_layer 0.0
  foreach guide [$net getGuides] {
    set level [[$guide getLayer] getRoutingLevel]
    if {$level >= [tcl::mathfunc::min {*}$trunk_layers] && $level <= [tcl::mathfunc::max {*}$trunk_layers]} continue
    set box [$guide getBox]
    set near 0
    foreach pin $pins {
      if {[$box xMax] >= [$pin xMin] - $pin_reach && [$box xMin] <= [$pin xMax] + $pin_reach
          && [$box yMax] >= [$pin yMin] - $pin_reach && [$box yMin] <= [$pin yMax] + $pin_reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      set off_layer [expr {$off_layer + [ord::dbu_to_microns [expr {max([$box dx], [$box dy])}]]}]
    }
  }
  if {$worst_net eq "" || $off_layer > $worst_length} {
    set worst_net [$net getName]
    set worst_length $off_layer
  }
}
report [expr {$trunk_nets > 0 && $worst_length <= $htree_off_layer_limit}] layers \
  [format "%d tree nets, at most %.1f um of guides off %s away from the pins (%s), limit %.0f um" \
    $trunk_nets $worst_length [join $htree_layers /] $worst_net $htree_off_layer_limit]

finish
