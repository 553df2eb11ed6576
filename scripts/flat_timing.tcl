source scripts/flat_open.tcl
set prefix $report_dir/${mode}_$corner

# ANNOTATION
# Every driver with a load must have parasitics. Drivers of nets without a load (unused
# adder carries, unused ports, ties on partition inputs that the partition leaves open)
# are not counted.
set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set loaded {}
set unloaded 0
foreach line [split $text \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    report 0 annotation "unannotated driver $name not found in the design"
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} continue
  set loads [get_ports -quiet -of_objects $net -filter "direction == output"]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![get_property $pin is_hierarchical]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] > 0} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
if {![regexp {Found \d+ unannotated drivers} $text]} {
  report 0 annotation "no count of unannotated drivers in the report"
}
set file [open ${prefix}_unannotated.txt w]
puts $file [join $loaded \n]
close $file
report [expr {[llength $loaded] <= $unannotated_limit}] "annotation $mode $corner" \
  [format "%d drivers with loads have no parasitics (limit %d; %d more drive no load), first: %s" \
    [llength $loaded] $unannotated_limit $unloaded [lrange $loaded 0 4]]

# SETUP AND HOLD
# Setup is judged at the slow corner, hold at both.
set sides {min}
if {$corner eq "SS"} {
  set sides {max min}
}
set check_name {max setup min hold}

# The timer's totals are in seconds, a path's slack in the libraries' picoseconds.
proc slack_ps {seconds} {
  if {abs($seconds) > 1e20} {
    return "none"
  }
  format %.1f [expr {$seconds * 1e12}]
}

proc by_slack {paths} {
  lsort -real -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
  }}} $paths
}

proc describe {path} {
  format "%.1f ps from %s (%s) to %s (%s)" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [level_of [get_full_name [get_property $path startpoint]]] \
    [get_full_name [get_property $path endpoint]] [level_of [get_full_name [get_property $path endpoint]]]
}

foreach side $sides {
  set check [dict get $check_name $side]
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  if {abs($worst) > 1e20} {
    report 0 "$check $mode $corner" "no timed path"
    continue
  }
  set failing [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]
  report [expr {$worst >= 0}] "$check $mode $corner" \
    [format "WNS %s ps, TNS %s ps, %d failing endpoints" [slack_ps $worst] [slack_ps $total] $failing]
  report_checks -path_delay $side -group_path_count 20 -fields {fanout cap slew} -digits 1 > ${prefix}_$check.txt
  foreach path [lrange [by_slack [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1]] 0 4] {
    puts "  worst $check: [describe $path]"
  }
}

# PATHS ACROSS PARTITION BOUNDARIES
# Paths through a partition copy's input pins enter it, those through its output pins
# leave it. Each copy and direction is judged on its own, with its worst paths reported.
foreach {instance level} $partition_copies {
  foreach {direction pin_direction} {into input out_of output} {
    set pins [get_pins -quiet $instance/* -filter "direction == $pin_direction"]
    if {[llength $pins] == 0} {
      report 0 "boundary $instance" "no $pin_direction pins on $instance"
      continue
    }
    foreach side $sides {
      set check [dict get $check_name $side]
      set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max 0]
      set worst [lindex [by_slack [find_timing_paths -through $pins -path_delay $side -group_path_count 1 \
        -endpoint_path_count 1]] 0]
      if {$worst eq ""} {
        report 0 "$check $direction $instance $mode $corner" "no timed path through its $pin_direction pins"
        continue
      }
      report [expr {[llength $paths] == 0}] "$check $direction $instance $mode $corner" \
        [format "%d failing endpoints, worst %s" [llength $paths] [describe $worst]]
      report_checks -through $pins -path_delay $side -group_path_count 5 -fields {fanout cap slew} -digits 1 \
        > ${prefix}_${check}_${direction}_$instance.txt
    }
  }
}

finish
