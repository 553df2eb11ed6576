source scripts/flat_open.tcl
source flow/settings/clock_top.tcl

# Arrivals are the late rising arrivals at the clock pins, from the clock port with the
# driver that the constraints give it and with the late derate, as the timer reports them.
set levels {top u_way0 u_way1 u_way2 u_way3 u_repair}
set listing [open $report_dir/clock_arrivals_$corner.txt w]
puts $listing "clock pin level late_ps early_ps"

# FLIP-FLOPS BY CLOCK AND LEVEL
# The SRAMs are clocked ahead of the flip-flops on purpose, so they are listed apart and
# left out of insertion and skew.
foreach clock {core_clk apb_clk} {
  set flops [dict create]
  set srams [dict create]
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || abs($late) > 1e20} {
      report 0 "arrival $clock" "no clock arrival at $name"
      continue
    }
    puts $listing "$clock $name [level_of $name] $late $early"
    if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
      dict lappend srams [level_of $name] [list $late $name]
    } else {
      dict lappend flops [level_of $name] [list $late $name]
    }
  }
  if {[dict size $flops] == 0} {
    report 0 "insertion $clock" "no flip-flop clocked by $clock"
    continue
  }

  puts [format "CLOCK %s %s at %s: late arrival at the flip-flops of each level" $clock $mode $corner]
  puts [format "  %-9s %7s %10s %10s %10s %6s %s" level flops least mean greatest SRAMs "SRAM arrivals"]
  set all {}
  foreach level $levels {
    if {![dict exists $flops $level]} {
      if {$clock eq "core_clk"} {
        report 0 "insertion $clock" "no flip-flop of $level is clocked by $clock"
      }
      continue
    }
    set arrivals [lsort -real -index 0 [dict get $flops $level]]
    lappend all {*}$arrivals
    set times [lmap entry $arrivals {lindex $entry 0}]
    set sram_text ""
    set sram_count 0
    if {[dict exists $srams $level]} {
      set sram_times [lmap entry [dict get $srams $level] {lindex $entry 0}]
      set sram_count [llength $sram_times]
      set sram_text [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]
    }
    puts [format "  %-9s %7d %7.1f ps %7.1f ps %7.1f ps %6d %s" $level [llength $times] [lindex $times 0] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end] $sram_count $sram_text]
  }

  # INSERTION AND SKEW
  # Skew is taken over every flip-flop of the clock at every level.
  set all [lsort -real -index 0 $all]
  lassign [lindex $all 0] least least_pin
  lassign [lindex $all end] greatest greatest_pin
  report [expr {$greatest <= $insertion_limit}] "insertion $clock" \
    [format "%.1f to %.1f ps over %d flip-flops, limit %.0f ps, latest %s" $least $greatest [llength $all] \
      $insertion_limit $greatest_pin]
  report [expr {$greatest - $least <= $skew_limit}] "skew $clock" \
    [format "%.1f ps, limit %.0f ps, from %s to %s" [expr {$greatest - $least}] $skew_limit $least_pin $greatest_pin]
}
close $listing

# H-TREE TAPS
# A tap is the load in the top of a tap driver: a partition copy's clock pin, the input of
# the delay line ahead of it, or the root of the top logic's tree. The driver is named by the
# partition copy that it serves, or by the top.
set taps [dict create]
foreach driver [get_cells -quiet clock_htree_*_drive] {
  if {![regexp {^clock_htree_(.+)_drive$} [get_full_name $driver] -> label]} continue
  set level [expr {$label eq "top" ? "top" : "u_$label"}]
  set net [get_nets -quiet -of_objects [get_pins -of_objects $driver -filter "direction == output"]]
  if {$net eq ""} continue
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    dict set taps $level $pin
  }
}
if {[dict size $taps] != [llength $levels]} {
  report 0 tap-spread "[dict size $taps] taps found ([dict keys $taps]), [llength $levels] expected"
  finish
}
puts "H-TREE TAPS $mode $corner: late rising arrival of core_clk"
set tap_arrivals {}
foreach level $levels {
  set pin [dict get $taps $level]
  set arrival [get_property $pin arrival_max_rise]
  lappend tap_arrivals [list $arrival $level]
  puts [format "  %-9s %-24s %7.1f ps" $level [get_full_name $pin] $arrival]
}
set tap_arrivals [lsort -real -index 0 $tap_arrivals]
lassign [lindex $tap_arrivals 0] earliest earliest_tap
lassign [lindex $tap_arrivals end] latest latest_tap
report [expr {$latest - $earliest <= $htree_spread_limit}] tap-spread \
  [format "%.1f ps, limit %.0f ps, from %s at %.1f ps to %s at %.1f ps" [expr {$latest - $earliest}] \
    $htree_spread_limit $earliest_tap $earliest $latest_tap $latest]

finish
