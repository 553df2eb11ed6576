set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
source flow/settings/kit.tcl
source flow/settings/$level.tcl
source flow/settings/backend.tcl
source flow/htree_wires.tcl
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES AT THE SLOW AND FAST CORNERS
# Setup is repaired at SS, hold at SS and FF, so that the repairs see both corners at once.
# The SRAM's typical view serves both, and the constraints derate it by 10%.
# At the top, the partitions' views come after the cells.
define_corners SS FF
foreach corner {SS FF} {
  set files [level_libraries $corner]
  if {[info procs block_libraries] ne ""} {
    lappend files {*}[block_libraries $corner]
  }
  foreach file $files {
    read_liberty -corner $corner $file
  }
}

# Reads a stage's database and the functional constraints. Once the tree is built, the port
# budgets count from the registers' mean clock arrival, so the constraints are read with
# the tree in place and the clocks propagated.
proc open_stage {name {tree_built 1}} {
  global out platform_dir dont_use_cells
  set ::clock_tree_built $tree_built
  read_db $out/$name.odb
  read_sdc $::env(FLOW_SDC)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $platform_dir/setRC.tcl
  set_layout_dont_use
  repair_settings
}

# Settings of the timing repairs that the flow's tool layer gives a level
proc repair_settings {} {
  global level
  if {[info exists ::env(FLOW_OPT_CONFIG_$level)]} {
    set_opt_config {*}$::env(FLOW_OPT_CONFIG_$level)
  }
}

# Extracts the routed wires and times with them. The constraints are read again, because the
# port budgets' reference register is chosen from the clock arrivals as timed.
proc time_extracted {name} {
  global out platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/$name.spef
  read_spef $out/$name.spef
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  long_run_nets $out/$name.long_runs
  long_run_derate
}

# Repairs slew, capacitance and fanout. The constraints hold scan_en constant in both
# modes, which would leave its buffer tree as placement made it, so the constant is lifted
# for the repair and the constraints are read again after it.
proc repair_design_nets {} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  long_run_derate
}

# LONG RUNS
# The sign-off's extraction keeps a long straight run of wire as one resistor with most of
# its coupling at one end, which made such a wire's delay about 1.4 times the flow's on
# release 1.4's top. A level that sets long_run_derate times the late delay of every routed
# net with a straight run of long_run_length or more by that factor, once the wires are
# extracted, and lists the nets beside the stage's parasitics.
set long_runs {}

proc long_run_nets {file} {
  global long_runs long_run_derate long_run_length
  if {![info exists long_run_derate]} return
  set least [ord::microns_to_dbu $long_run_length]
  set long_runs {}
  set listing [open $file w]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last ""
    set longest 0
    while {[set opcode [$decoder next]] != 12} {
      if {$opcode in {4 5}} {
        lassign [$decoder getPoint] x y
        set layer [[$decoder getLayer] getName]
        if {$last ne "" && [lindex $last 0] eq $layer} {
          set longest [expr {max($longest, abs($x - [lindex $last 1]) + abs($y - [lindex $last 2]))}]
        }
        set last [list $layer $x $y]
      } elseif {$opcode in {6 7} && $last ne ""} {
        set last [list [[$decoder getLayer] getName] {*}[lrange $last 1 2]]
      } elseif {$opcode in {0 1 2 3}} {
        set last ""
      }
    }
    odb::delete_dbWireDecoder $decoder
    if {$longest >= $least} {
      lappend long_runs [$net getName]
      puts $listing [format "%s %.1f" [$net getName] [ord::dbu_to_microns $longest]]
    }
  }
  close $listing
  puts [format "LONG RUNS %d nets with a straight run of %.0f um or more, late wire delay times %.3f" \
    [llength $long_runs] $long_run_length $long_run_derate]
}

proc long_run_derate {} {
  global long_runs long_run_derate
  if {![info exists long_run_derate] || [llength $long_runs] == 0} return
  set_timing_derate -late -net_delay $long_run_derate [get_nets $long_runs]
}

# Routes in detail and stops where the router leaves violations, which no later stage mends.
# A second call starts from the first one's wires and can clear the last few.
proc route_clean {} {
  global out min_routing_layer max_routing_layer
  set file $out/reports/5_2_route_drc.rpt
  foreach call {1 2} {
    detailed_route -output_drc $file -bottom_routing_layer $min_routing_layer \
      -top_routing_layer $max_routing_layer -verbose 1
    set report [open $file]
    set violations [regexp -all -line {^violation type:} [read $report]]
    close $report
    puts "ROUTE VIOLATIONS $violations after call $call"
    if {$violations == 0} return
  }
  error "detailed routing left $violations violations, listed in $file"
}

proc save_stage {name} {
  global out
  write_db $out/$name.odb
}

# Mean, least and greatest clock arrival at the given pins at one corner, in ps
proc clock_arrivals {pins corner} {
  set times {}
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend times [expr {($early + $late) / 2}]
    }
  }
  if {[llength $times] == 0} {
    error "no clock arrival at [llength $pins] pins at $corner"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Clock pins of the flip-flops, or of the SRAMs
proc clock_pins {{macros 0}} {
  global macro_masters
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {([get_property [$pin instance] ref_name] in $macro_masters) == $macros} {
      lappend pins $pin
    }
  }
  return $pins
}

# Timing at the stage's end: setup at SS, hold at SS and FF, the tree and the hold buffers
proc report_stage {stage} {
  global out
  file mkdir $out/reports
  foreach corner {SS FF} {
    report_checks -path_delay max -corner $corner -group_path_count 20 -fields {fanout cap slew} -digits 1 \
      > $out/reports/${stage}_setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 20 -fields {fanout cap slew} -digits 1 \
      > $out/reports/${stage}_hold_$corner.txt
  }
  set flops [clock_pins]
  set srams [clock_pins 1]
  foreach corner {SS FF} {
    lassign [clock_arrivals $flops $corner] mean least most
    set line [format "CLOCK %s %s: flip-flops %d, arrival mean %.1f, least %.1f, greatest %.1f, spread %.1f ps" \
      $stage $corner [llength $flops] $mean $least $most [expr {$most - $least}]]
    if {[llength $srams] > 0} {
      lassign [clock_arrivals $srams $corner] sram_mean sram_least sram_most
      append line [format ", SRAMs %d at %.1f to %.1f, %.1f ps ahead of the flip-flops' mean" \
        [llength $srams] $sram_least $sram_most [expr {$mean - $sram_mean}]]
    }
    puts $line
  }
  set block [ord::get_db_block]
  set hold_buffers 0
  set hold_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]] || [string match HB* [$master getName]]} {
      incr hold_buffers
      set hold_area [expr {$hold_area + $area}]
    }
  }
  puts [format "HOLD BUFFERS %s: %d, %.1f of %.1f um2 of cells (%.2f%%)" \
    $stage $hold_buffers $hold_area $cell_area [expr {100 * $hold_area / $cell_area}]]
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    foreach {side check} {max setup min hold} {
      puts [format "SLACK %s %s %s: worst %.1f ps, total %.1f ps" $stage $corner $check \
        [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
    }
  }
}
