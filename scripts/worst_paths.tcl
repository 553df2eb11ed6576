set level $::env(WORST_LEVEL)
set mode $::env(WORST_MODE)
set corner $::env(WORST_CORNER)
set report_dir $::env(WORST_REPORTS)
set run $::env(WORST_RUN)
set path_count 5
file mkdir $report_dir
set prefix $report_dir/${mode}_$corner

# Setup at the slow corner, hold at the fast one
set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]

proc fail {message} {
  global level mode corner
  puts "FAIL worst paths $level $mode $corner: $message"
  exit 1
}

# LEVEL OR FLAT DESIGN, ONE CORNER
# The flat design opens as flat timing opens it. A level opens with its kit libraries of
# the corner, its partitions' views at the top, its final database, the parasitics that the
# flow extracted from it and the mode's constraints, read after the parasitics because the
# port budgets' reference register is chosen from the clock arrivals as timed.
source flow/settings/kit.tcl
if {$level eq "flat"} {
  set ::env(FLAT_MODE) $mode
  set ::env(FLAT_CORNER) $corner
  set ::env(FLAT_REPORTS) $report_dir
  set ::env(FLAT_INPUTS) $::env(WORST_INPUTS)
  set ::env(FLAT_THREADS) $::env(FLOW_THREADS)
  source scripts/flat_open.tcl
  set level flat
  set inputs_text [join [lmap name {emt_top emt_way emt_repair} {dict get $inputs $name parasitics}] ", "]
  set block_masters [list [dict get $inputs emt_way design] [dict get $inputs emt_repair design]]
  set placed 0
} else {
  source flow/settings/$level.tcl
  set sram_masters $macro_masters
  if {![info exists block_masters]} {
    set block_masters {}
  }
  set database $::env(WORST_DATABASE)
  set parasitics $::env(WORST_PARASITICS)
  foreach file [list $database $parasitics] {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
  }
  set_thread_count $::env(FLOW_THREADS)
  set files [level_libraries $corner]
  if {[info procs block_libraries] ne ""} {
    lappend files {*}[block_libraries $corner]
  }
  foreach file $files {
    read_liberty $file
  }
  if {[catch {read_db $database} message]} {
    fail "cannot open $database: $message"
  }
  if {[catch {read_spef $parasitics} message]} {
    fail "cannot read $parasitics: $message"
  }
  set ::clock_tree_built 1
  read_sdc constraints/$level.$mode.sdc
  set_propagated_clock [all_clocks]
  set inputs_text $parasitics
  set placed 1
}
source flow/settings/backend.tcl

# A parasitics file that annotates no net is no extraction.
with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  fail "no count of unannotated drivers in the annotation report"
}
set drivers [llength [get_pins -hierarchical -quiet -filter "direction == output"]]
if {$drivers == 0 || $unannotated >= $drivers} {
  fail "the parasitics annotate none of $drivers drivers"
}

# PORT BUDGET REFERENCES
# Port delays count from the register nearest each clock's mean arrival, which the
# constraints choose in the same way.
set references {}
if {[info procs at_mean_arrival] ne ""} {
  foreach clock [all_clocks] {
    set options [at_mean_arrival [get_name $clock]]
    if {[dict exists $options -reference_pin]} {
      dict set references [get_name $clock] [dict get $options -reference_pin]
    }
  }
}

# Latest (setup) or earliest (hold) rising clock arrival at a pin, in ps
proc clock_arrival {pin clock} {
  global side
  set found {}
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator rise $side]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {[string first " $clock ^" [$path tag]] >= 0} {
        lappend found [expr {1e12 * [$path arrival]}]
      }
    }
    $iterator finish
  }
  if {[llength $found] == 0} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$found]
}

proc instance_of {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  return [$pin instance]
}

proc master_of {pin} {
  set instance [instance_of $pin]
  if {$instance eq ""} {
    return port
  }
  return [get_property $instance ref_name]
}

# Role of a cell in the summary
proc kind_of {master} {
  global sram_masters block_masters
  if {$master in $sram_masters} {
    return SRAM
  }
  if {$master in $block_masters} {
    return partition
  }
  return ""
}

# Centre of a placed instance in um, or an empty list
proc centre_of {pin} {
  global placed
  set instance [instance_of $pin]
  if {!$placed || $instance eq ""} {
    return {}
  }
  set box [[sta::sta_to_db_inst $instance] getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ps {seconds} {
  expr {1e12 * $seconds}
}

# PATH SUMMARY
# The data path is split at each pin into cell arcs (input to output of one instance) and
# wires (driver to load). The launching register's clock to output is taken apart from the
# cells, and a port's start is its input delay on the reference register's clock.
proc summarize {number path_end} {
  global check references sram_masters
  set points [get_property $path_end points]
  set start [get_property [lindex $points 0] pin]
  set end [get_property [lindex $points end] pin]
  set start_arrival [get_property [lindex $points 0] arrival]
  set end_arrival [get_property [lindex $points end] arrival]
  set clock [get_name [get_property $path_end startpoint_clock]]
  set start_master [master_of $start]
  set end_master [master_of $end]
  set sram_marks {}

  # LAUNCH
  if {[$start is_top_level_port]} {
    set launch_pin ""
    if {[dict exists $references $clock]} {
      set launch_pin [dict get $references $clock]
    }
    set start_text "[get_full_name $start] (input port)"
  } else {
    set expanded [[$path_end path] pins]
    set launch_pin [lindex $expanded [expr {[lsearch -exact $expanded $start] + 1}]]
    set start_text "[get_full_name $start] ($start_master)"
  }
  set launch ""
  if {$launch_pin ne ""} {
    set launch [clock_arrival $launch_pin $clock]
  }
  # A maximum delay without clock latency counts from the clock edge at both ends.
  set latency_ignored [expr {$launch ne "" && [$path_end is_path_delay] && $start_arrival < $launch}]
  if {$latency_ignored} {
    set launch ""
  }
  set clock_to_output ""
  if {$latency_ignored} {
    set clock_to_output $start_arrival
  } elseif {![$start is_top_level_port] && $launch ne ""} {
    set clock_to_output [expr {$start_arrival - $launch}]
  }
  if {[kind_of $start_master] ne ""} {
    lappend sram_marks "launch from [kind_of $start_master]"
  }

  # CAPTURE
  set capture [expr {[ps [$path_end target_clk_arrival]] - [ps [$path_end target_clk_time]]}]
  set capture_path [$path_end target_clk_path]
  set capture_pin [expr {$capture_path eq "NULL" ? "" : [get_full_name [$capture_path pin]]}]
  set pessimism [expr {abs([ps [$path_end crpr]])}]
  set margin [ps [$path_end margin]]
  if {[$end is_top_level_port]} {
    set end_text "[get_full_name $end] (output port, external delay [format %.1f $margin] ps)"
  } else {
    set end_text "[get_full_name $end] ($end_master, library $check time [format %.1f $margin] ps)"
    if {[kind_of $end_master] ne ""} {
      lappend sram_marks "capture at [kind_of $end_master]"
    }
  }

  # CELLS AND WIRES
  set cell_sum 0.0
  set stages 0
  set hold_stages 0
  set buffer_stages 0
  set wire_sum 0.0
  set wires 0
  set longest_wire 0.0
  set longest_wire_text none
  set previous [lindex $points 0]
  foreach point [lrange $points 1 end] {
    set from [get_property $previous pin]
    set to [get_property $point pin]
    set delay [expr {[get_property $point arrival] - [get_property $previous arrival]}]
    set instance [instance_of $to]
    if {$instance ne "" && $instance eq [instance_of $from]} {
      set cell_sum [expr {$cell_sum + $delay}]
      incr stages
      set master [get_property $instance ref_name]
      set cell [get_lib_cells -quiet */$master]
      if {[regexp {^(.*/)?hold[0-9]+$} [get_full_name $instance]] || [string match HB* $master]} {
        incr hold_stages
      } elseif {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        incr buffer_stages
      }
      if {[kind_of $master] ne ""} {
        lappend sram_marks "through [kind_of $master]"
      }
    } else {
      set wire_sum [expr {$wire_sum + $delay}]
      incr wires
      if {$delay > $longest_wire} {
        set longest_wire $delay
        set longest_wire_text [format "%.1f ps from %s to %s" $delay [get_full_name $from] [get_full_name $to]]
        set ends [list [centre_of $from] [centre_of $to]]
        if {[llength [lindex $ends 0]] == 2 && [llength [lindex $ends 1]] == 2} {
          lassign $ends a b
          append longest_wire_text [format " (%.1f um apart)" \
            [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
        }
      }
    }
    set previous $point
  }

  # TOTALS
  if {$latency_ignored} {
    set launch_text "clock latency ignored by the path's maximum delay"
    set skew_text "n/a"
    set data_total $end_arrival
    set data_from "the clock edge"
  } elseif {$launch eq ""} {
    set launch_text "none"
    set skew_text "n/a"
    set data_total [expr {$end_arrival - $start_arrival}]
    set data_from "the start"
  } else {
    set launch_text [format "%.1f ps at %s" $launch [get_full_name $launch_pin]]
    set skew_text [format "%+.1f ps" [expr {$capture - $launch}]]
    set data_total [expr {$end_arrival - $launch}]
    set data_from "the launch clock"
  }
  if {[$start is_top_level_port]} {
    set output_text [format "input port, arrives %.1f ps after the clock edge" $start_arrival]
  } elseif {$clock_to_output eq ""} {
    set output_text "unknown ($start_master)"
  } else {
    set output_text [format "%.1f ps (%s%s)" $clock_to_output $start_master \
      [expr {[kind_of $start_master] eq "SRAM" ? ", SRAM, typical view" : ""}]]
  }
  set sram_text [expr {[llength $sram_marks] ? [join [lsort -unique $sram_marks] ", "] : "none"}]

  puts [format "PATH %d %s slack %.1f ps" $number $check [get_property $path_end slack]]
  puts "  start        $start_text"
  puts "  end          $end_text"
  puts "  launch       $launch_text"
  puts [format "  capture      %.1f ps at %s, capture minus launch %s, pessimism removed %.1f ps" \
    $capture $capture_pin $skew_text $pessimism]
  puts "  clock to Q   $output_text"
  puts [format "  cells        %.1f ps in %d stages (%d hold buffers, %d other buffers or inverters)" \
    $cell_sum $stages $hold_stages $buffer_stages]
  puts [format "  wires        %.1f ps in %d wires, longest %s" $wire_sum $wires $longest_wire_text]
  puts [format "  data path    %.1f ps from %s, arrival %.1f ps" $data_total $data_from $end_arrival]
  puts "  SRAM view    $sram_text"

  return [list $number $check [format %.1f [get_property $path_end slack]] [get_full_name $start] [get_full_name $end] \
    $start_master $end_master [expr {$launch eq "" ? "" : [format %.1f $launch]}] [format %.1f $capture] \
    [expr {$launch eq "" ? "" : [format %.1f [expr {$capture - $launch}]]}] [format %.1f $pessimism] \
    [expr {$clock_to_output eq "" ? "" : [format %.1f $clock_to_output]}] [format %.1f $cell_sum] $stages $hold_stages \
    [format %.1f $wire_sum] [format %.1f $longest_wire] [format %.1f $data_total] $sram_text]
}

# WORST PATHS
file delete $prefix.gates.txt
puts "WORST $level $mode $corner $check, run $run: $inputs_text"
set paths [lrange [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
  -sort_by_slack] 0 [expr {$path_count - 1}]]
if {[llength $paths] == 0} {
  fail "no timed $check path"
}
set table [open $prefix.tsv w]
puts $table [join {run level mode corner number check slack_ps start end start_cell end_cell launch_ps capture_ps
  capture_minus_launch_ps pessimism_ps clock_to_output_ps cells_ps stages hold_stages wires_ps longest_wire_ps
  data_path_ps sram_view} \t]
set number 0
foreach path_end $paths {
  puts $table [join [concat [list $run $level $mode $corner] [summarize [incr number] $path_end]] \t]
}
close $table
report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $prefix.paths.txt

# PATHS THROUGH NAMED NETS
# The worst path through each net that WORST_THROUGH names, such as the nets that an ECO
# changed. A named net that is missing or carries no timed path fails the report.
if {[info exists ::env(WORST_THROUGH)]} {
  file delete $prefix.through.txt
  foreach name $::env(WORST_THROUGH) {
    set net [get_nets -quiet $name]
    if {[llength $net] == 0} {
      fail "no net $name"
    }
    set found [find_timing_paths -through $net -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $found] == 0} {
      fail "no $check path through $name"
    }
    set path_end [lindex $found 0]
    set points [get_property $path_end points]
    puts [format "THROUGH %s: worst %s slack %.1f ps from %s to %s" $name $check [get_property $path_end slack] \
      [get_full_name [get_property [lindex $points 0] pin]] [get_full_name [get_property [lindex $points end] pin]]]
    report_checks -through $net -path_delay $side -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
      >> $prefix.through.txt
  }
}

# FUNCTIONAL PATHS AND SCAN LINKS
# A scan link is a path into the SI pin of a scan flip-flop, or one that starts or ends at a
# scan port, at the top also at a partition's scan pin. The worst functional path is the
# worst of all other paths. It can lie hundreds of endpoints below the scan links, so the
# worst path of every endpoint is classified, and an endpoint whose worst path starts at a
# scan port has its other paths read until one starts elsewhere.
set scan_ends [dict create]
set scan_starts [dict create]
foreach pin [get_pins -hierarchical -quiet */SI] {
  if {[string match SDFH* [master_of $pin]]} {
    dict set scan_ends [get_full_name $pin] 1
  }
}
set scan_in_ports [get_ports -quiet scan_in*]
foreach port [get_ports -quiet scan_out*] {
  dict set scan_ends [get_full_name $port] 1
}
foreach port $scan_in_ports {
  dict set scan_starts [get_full_name $port] 1
}
set partition_scan_in {}
set partition_scan_out {}
foreach master $block_masters {
  foreach instance [get_cells -quiet -filter "ref_name == $master"] {
    lappend partition_scan_in {*}[get_pins -quiet [get_full_name $instance]/scan_in*]
    lappend partition_scan_out {*}[get_pins -quiet [get_full_name $instance]/scan_out*]
  }
}
if {$level ne "flat"} {
  foreach pin $partition_scan_in {
    dict set scan_ends [get_full_name $pin] 1
  }
  foreach pin $partition_scan_out {
    dict set scan_starts [get_full_name $pin] 1
  }
}

proc ends_of {path_end} {
  list [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
    [get_property $path_end slack]
}

# Worst path of each endpoint, in slack order
set search_limit 10000000
set endpoint_paths [find_timing_paths -path_delay $side -group_path_count $search_limit -endpoint_path_count 1 \
  -sort_by_slack]
if {[llength $endpoint_paths] >= $search_limit} {
  fail "more than $search_limit endpoints to classify"
}

# Scan links from a scan port or a partition's scan output, whatever they end on
set scan_start_paths {}
if {[llength $scan_in_ports] > 0} {
  lappend scan_start_paths {*}[find_timing_paths -from $scan_in_ports -path_delay $side \
    -group_path_count $search_limit -endpoint_path_count 1 -sort_by_slack]
}
if {$level ne "flat" && [llength $partition_scan_out] > 0} {
  lappend scan_start_paths {*}[find_timing_paths -through $partition_scan_out -path_delay $side \
    -group_path_count $search_limit -endpoint_path_count 1 -sort_by_slack]
}

# In the flat design a partition's scan pins are inner pins, so the paths through them are
# classified by their ends alone. A path through one that ends elsewhere leaves the class
# undecided.
if {$level eq "flat" && [llength $partition_scan_in] + [llength $partition_scan_out] > 0} {
  foreach path_end [find_timing_paths -through [concat $partition_scan_in $partition_scan_out] -path_delay $side \
      -group_path_count $search_limit -endpoint_path_count 1] {
    lassign [ends_of $path_end] start end
    if {![dict exists $scan_ends $end] && ![dict exists $scan_starts $start]} {
      fail "a path through a partition's scan pin ends on $end, which is no scan input or output"
    }
  }
}

# Worst path into an endpoint from anywhere but a scan start
proc functional_path_to {endpoint} {
  global side scan_starts
  for {set count 16} {$count <= 65536} {set count [expr {$count * 16}]} {
    set found [find_timing_paths -to $endpoint -path_delay $side -group_path_count $count -endpoint_path_count $count \
      -unique_paths_to_endpoint -sort_by_slack]
    foreach path_end $found {
      if {![dict exists $scan_starts [lindex [ends_of $path_end] 0]]} {
        return [ends_of $path_end]
      }
    }
    if {[llength $found] < $count} {
      return {}
    }
  }
  fail "more than 65536 scan port paths into [get_full_name $endpoint]"
}

set scan_link {}
foreach path_end [concat $endpoint_paths $scan_start_paths] {
  set entry [ends_of $path_end]
  lassign $entry start end slack
  if {([dict exists $scan_ends $end] || [dict exists $scan_starts $start]) &&
      ([llength $scan_link] == 0 || $slack < [lindex $scan_link 2])} {
    set scan_link $entry
  }
}

set function {}
set rank 0
set function_rank 0
foreach path_end $endpoint_paths {
  incr rank
  lassign [ends_of $path_end] start end slack
  if {[llength $function] > 0 && $slack >= [lindex $function 2]} {
    break
  }
  if {[dict exists $scan_ends $end]} {
    continue
  }
  if {![dict exists $scan_starts $start]} {
    set function [list $start $end $slack]
    set function_rank $rank
    break
  }
  set other [functional_path_to [get_property $path_end endpoint]]
  if {[llength $other] > 0 && ([llength $function] == 0 || [lindex $other 2] < [lindex $function 2])} {
    set function $other
    set function_rank $rank
  }
}

set endpoint_text "[llength $endpoint_paths] endpoints ([dict size $scan_ends] scan inputs and outputs)"
if {[llength $scan_link] == 0} {
  fail "no scan link among $endpoint_text"
}
if {[llength $function] == 0} {
  fail "no functional path among $endpoint_text"
}
puts [format "SCANLINK %s %s %s %s: worst slack %.1f ps from %s to %s" $level $mode $corner $check \
  [lindex $scan_link 2] [lindex $scan_link 0] [lindex $scan_link 1]]
puts [format "FUNCTION %s %s %s %s: worst slack %.1f ps from %s to %s, endpoint %d in slack order of %s" \
  $level $mode $corner $check [lindex $function 2] [lindex $function 0] [lindex $function 1] $function_rank \
  $endpoint_text]

# Every endpoint's worst path and its class
set table [open $prefix.endpoints.tsv w]
puts $table [join {run level mode corner check slack_ps start end class} \t]
foreach path_end $endpoint_paths {
  lassign [ends_of $path_end] start end slack
  set class [expr {[dict exists $scan_ends $end] || [dict exists $scan_starts $start] ? "scan link" : "function"}]
  puts $table [join [list $run $level $mode $corner $check [format %.1f $slack] $start $end $class] \t]
}
close $table

# Both paths in full
file delete $prefix.function.txt
foreach entry [list $scan_link $function] {
  lassign $entry start end
  set from [get_ports -quiet $start]
  set from [expr {$from eq "" ? [list -through [get_pins $start]] : [list -from $from]}]
  set to [get_ports -quiet $end]
  if {$to eq ""} {
    set to [get_pins $end]
  }
  report_checks {*}$from -to $to -path_delay $side -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
    >> $prefix.function.txt
}

# PATHS AT THE SRAMS AND THEIR CLOCK GATES
# For each SRAM the worst path that it launches and the worst into the enable of the gate
# that drives its clock pin, and over all SRAMs the worst path captured at one. Each rests
# on the SRAM's typical view.
proc worst_of {args} {
  global side
  return [lindex [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack] 0]
}

set srams {}
foreach master $sram_masters {
  lappend srams {*}[get_cells -hierarchical -quiet -filter "ref_name == $master"]
}
foreach sram $srams {
  set name [get_full_name $sram]
  set path_end [worst_of -from $sram]
  if {$path_end eq ""} {
    fail "no $check path from SRAM $name"
  }
  puts [format "SRAM FROM %s: worst %s slack %.1f ps to %s" $name $check [get_property $path_end slack] \
    [get_full_name [get_property $path_end endpoint]]]

  set clock_pin [get_pins -quiet $name/clk]
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock_pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    fail "SRAM $name has no single driver of its clock pin"
  }
  set gate [get_cells -of_objects [lindex $drivers 0]]
  if {![string match ICG* [get_property $gate ref_name]]} {
    fail "SRAM $name is clocked by [get_full_name $gate], not by a clock gate"
  }
  set enable [get_pins [get_full_name $gate]/ENA]
  set path_end [worst_of -to $enable]
  if {$path_end eq ""} {
    fail "no $check path into the enable of [get_full_name $gate]"
  }
  puts [format "GATE ENABLE %s: worst %s slack %.1f ps from %s" [get_full_name $enable] $check \
    [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]]]
  report_checks -to $enable -path_delay $side -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
    >> $prefix.gates.txt
}
if {[llength $srams] > 0} {
  set path_end [worst_of -to $srams]
  if {$path_end eq ""} {
    fail "no $check path into an SRAM"
  }
  puts [format "SRAM TO: worst %s slack %.1f ps from %s to %s" $check [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# SETUP ENDPOINTS BY CLASS
# At the slow corner the worst endpoints are sorted into classes by where their paths start
# and end, with each class's failing count, worst slack and worst path taken apart. The
# class whose worst slack is least fails first as the period shrinks. The paths' ends are
# read off in one pass, and each class's worst path is then found afresh, because the
# points of a path found among thousands could not always be read back in the flat design.
proc class_of {start end} {
  global level sram_masters block_masters
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_master [master_of $start]
  set end_master [master_of $end]
  if {$start_master in $sram_masters} {
    return "out of an SRAM"
  }
  if {$end_master in $sram_masters} {
    return "into an SRAM"
  }
  if {[string match ICG* $end_master]} {
    set gated [get_pins -quiet -of_objects [get_nets -quiet -of_objects \
      [get_pins [get_full_name [instance_of $end]]/GCLK]] -filter "direction == input"]
    foreach pin $gated {
      if {[master_of $pin] in $sram_masters} {
        return "into an SRAM gate's enable"
      }
    }
    return "into a register gate's enable"
  }
  if {[$start is_top_level_port] || [$end is_top_level_port]} {
    if {$level in {emt_way emt_repair}} {
      return "partition port"
    }
    set port [expr {[$start is_top_level_port] ? $start_name : $end_name}]
    if {[regexp {^(lkp|res|lrn|apb)_} $port]} {
      return "block port budget"
    }
    return "other block port"
  }
  if {$start_master in $block_masters || $end_master in $block_masters} {
    return "partition port"
  }
  if {$level eq "flat" && [level_of $start_name] ne [level_of $end_name]} {
    return "across levels"
  }
  if {[regexp -nocase {count|event|status|error|apb|config} "$start_name $end_name"]} {
    return "counters and status"
  }
  return "inside a stage"
}

if {$side eq "max"} {
  set endpoint_count 2000
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1 \
      -sort_by_slack] {
    lappend ends [list [get_property $path_end startpoint] [get_property $path_end endpoint] \
      [get_property $path_end slack]]
  }
  set classes [dict create]
  foreach entry $ends {
    dict lappend classes [class_of {*}[lrange $entry 0 1]] $entry
  }
  set number 100
  dict for {class entries} $classes {
    set failing [llength [lmap entry $entries {expr {[lindex $entry 2] < 0 ? 1 : [continue]}}]]
    lassign [lindex $entries 0] start end slack
    puts [format "CLASS %s: worst setup slack %.1f ps, %d failing of the %d worst endpoints" $class $slack \
      $failing [llength $ends]]
    set path_end [lindex [find_timing_paths -from $start -to $end -path_delay max] 0]
    summarize [incr number] $path_end
  }
}

# HOLD BUFFERS AT THIS CORNER
# Delay from A to Y of every hold buffer of the kit in the design, as placed and loaded,
# before the 5% derate
foreach master $hold_cells {
  set delays {}
  foreach instance [get_cells -hierarchical -quiet -filter "ref_name == $master"] {
    set input [get_pins -quiet [get_full_name $instance]/A]
    set output [get_pins -quiet [get_full_name $instance]/Y]
    if {$input eq "" || $output eq ""} continue
    foreach edge_vertex [$input vertices] {
      set iterator [$edge_vertex out_edge_iterator]
      while {[$iterator has_next]} {
        set edge [$iterator next]
        if {[$edge to_pin] ne $output} continue
        foreach arc [$edge timing_arcs] {
          lappend delays {*}[lmap delay [$edge arc_delays $arc] {ps $delay}]
        }
      }
      $iterator finish
    }
  }
  if {[llength $delays] == 0} {
    puts [format "HOLD CELL %s: none in the design" $master]
    continue
  }
  set delays [lsort -real $delays]
  puts [format "HOLD CELL %s: %d arcs, delay %.1f to %.1f ps, median %.1f ps" $master [llength $delays] \
    [lindex $delays 0] [lindex $delays end] [lindex $delays [expr {[llength $delays] / 2}]]]
}

# SETUP ON THE HOLD PATHS
# The slow session reads the fast session's hold paths and reports their setup slack, so
# that a hold fix can be judged against the setup that it spends.
if {$side eq "max" && [file exists $report_dir/${mode}_FF.tsv]} {
  set file [open $report_dir/${mode}_FF.tsv]
  set rows [lrange [split [string trim [read $file]] \n] 1 end]
  close $file
  foreach row $rows {
    lassign [lrange [split $row \t] 4 8] number - hold_slack start end
    set from [get_pins -quiet $start]
    if {$from eq ""} {
      set from [get_ports -quiet $start]
    }
    set to [get_pins -quiet $end]
    if {$to eq ""} {
      set to [get_ports -quiet $end]
    }
    set found {}
    if {$from ne "" && $to ne ""} {
      set found [find_timing_paths -from $from -to $to -path_delay max]
    }
    if {[llength $found] == 0} {
      puts "SETUP ON HOLD PATH $number: no setup path from $start to $end"
      continue
    }
    puts [format "SETUP ON HOLD PATH %d: %s to %s, hold %s ps at FF, setup %.1f ps at SS" $number $start $end \
      $hold_slack [get_property [lindex $found 0] slack]]
  }
}

# ROOM FOR CELLS
# Utilization as the targets check counts it, and the instances of the final database that
# could serve an engineering change in metal only: spare cells and unloaded buffers. Fillers
# and decaps only free their sites for new cells.
if {$placed} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set instance_area 0.0
  set fill {}
  set spares {}
  set unloaded {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      set box [$inst getBBox]
      lappend fill [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $area]
      continue
    }
    set instance_area [expr {$instance_area + $area}]
    if {[string match -nocase *spare* [$inst getName]]} {
      lappend spares [$inst getName]
    }
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      if {$output ne "" && ([$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] + \
          [llength [[$output getNet] getBTerms]] < 2)} {
        lappend unloaded [$inst getName]
      }
    }
  }
  set fill_area [tcl::mathop::+ 0.0 {*}[lmap item $fill {lindex $item 2}]]
  puts [format "ROOM %s: utilization %.1f%% of %.0f um2, fillers and decaps %d on %.1f um2, spare cells %d, unloaded buffers %d" \
    $level [expr {100 * $instance_area / $core_area}] $core_area [llength $fill] $fill_area [llength $spares] \
    [llength $unloaded]]

  # Filler and decap area within 5 um of each path's endpoint
  if {$side eq "min"} {
    set number 0
    foreach path_end $paths {
      incr number
      set end [get_property [lindex [get_property $path_end points] end] pin]
      set centre [centre_of $end]
      if {[llength $centre] != 2} continue
      lassign $centre x y
      set near 0.0
      foreach item $fill {
        lassign $item fill_x fill_y area
        if {abs($fill_x - $x) <= 5 && abs($fill_y - $y) <= 5} {
          set near [expr {$near + $area}]
        }
      }
      puts [format "ROOM NEAR PATH %d: %.1f um2 of fillers and decaps within 5 um of %s at (%.1f, %.1f)" \
        $number $near [get_full_name $end] $x $y]
    }
  }
}

puts "WORST $level $mode $corner: [llength $paths] paths, worst $check slack [format %.1f [get_property [lindex $paths 0] slack]] ps"
exit 0
