source flow/open_corners.tcl
open_stage 5_1_global_route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# DETAILED ROUTE
# A drawn clock tree stays held as special wiring while other nets are routed, and is
# released into ordinary wiring for extraction.
route_clean

# TIMING ON EXTRACTED WIRES
# The global routes' estimates put the clock late and leave some hold checks a few ps short
# once the wires are extracted, and detours can break a slew limit. Hold is repaired again to
# the full margin, which sign-off must see on the extracted wires. The changed nets are then
# routed again.
htree_release
time_extracted 5_2_route
report_stage 5_2_route_first
htree_hold

global_route -start_incremental
remove_fillers
repair_design_nets

# SLEW MARGIN
# The sign-off's extraction gives a long straight run more delay than the flow's, and its
# slew with it. Where the settings give a margin, slew is repaired once more with it.
if {[info exists routed_slew_margin]} {
  repair_design -slew_margin $routed_slew_margin
}

unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin

# HOLD BUFFER RECOVERY
# Hold repair on placement and global-route estimates can leave more hold delay on a long
# input path than its extracted hold needs, and a hold buffer costs about twice its FF delay
# in setup at SS. Where the settings name input ports, each hold buffer between such a port
# and the first registers, nearest the port first, is taken out while the setup slack
# through it stays under the hold slack without it, and that hold keeps the margin and a
# guard for the new routes. Where taking it out would break that, the fastest cell of the
# settings' list that keeps it takes its place.
proc cell_delay {name edge} {
  set rise [expr {[get_property [get_pins $name/Y] arrival_${edge}_rise] - [get_property [get_pins $name/A] arrival_${edge}_rise]}]
  set fall [expr {[get_property [get_pins $name/Y] arrival_${edge}_fall] - [get_property [get_pins $name/A] arrival_${edge}_fall]}]
  expr {$edge eq "min" ? max($rise, $fall) : min($rise, $fall)}
}

proc recover_hold_buffers {} {
  global hold_recovery_ports hold_recovery_guard hold_recovery_cells hold_margin
  set block [ord::get_db_block]
  set db [ord::get_db]
  set floor [expr {$hold_margin + $hold_recovery_guard}]
  set nets {}
  foreach port [get_ports $hold_recovery_ports] {
    if {[get_property $port direction] eq "input"} {
      lappend nets [[$block findBTerm [get_full_name $port]] getNet]
    }
  }
  set found {}
  set seen [dict create]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {[string match hold* [$inst getName]]} {
          lappend found $inst
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }

  set removed 0
  set resized 0
  foreach inst $found {
    set name [$inst getName]
    set setup [get_property [get_pins $name/Y] slack_max]
    set hold [get_property [get_pins $name/Y] slack_min]
    set early [cell_delay $name min]
    if {$setup < $hold - $early && $hold - $early >= $floor} {
      set source [[$inst findITerm A] getNet]
      set drive [[$inst findITerm Y] getNet]
      foreach iterm [$drive getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $source
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $drive
      incr removed
      continue
    }
    set master [[$inst getMaster] getName]
    set place [lsearch -exact $hold_recovery_cells $master]
    if {$place < 0 || $setup >= $hold} continue
    set kept 1
    foreach faster [lreverse [lrange $hold_recovery_cells [expr {$place + 1}] end]] {
      $inst swapMaster [$db findMaster $faster]
      if {[get_property [get_pins $name/Y] slack_min] >= $floor && [get_property [get_pins $name/Y] slack_max] > $setup} {
        set kept 0
        incr resized
        break
      }
    }
    if {$kept} {
      $inst swapMaster [$db findMaster $master]
    }
  }
  puts [format "HOLD RECOVERY %d of %d hold buffers from %s taken out, %d given faster cells" \
    $removed [llength $found] $hold_recovery_ports $resized]
}

if {[info exists hold_recovery_ports]} {
  recover_hold_buffers
}

# SETUP ON EXTRACTED WIRES
# Where the settings ask, setup is repaired once more after the hold buffer recovery, on the
# extracted wires, and hold again after it. The global routes' repair stops while an
# endpoint that it cannot repair holds the worst slack, and leaves other endpoints under the
# margin. That hold repair pads hold checks that pass narrowly, which put back 65 hold
# buffers on the strip's learn inputs after their recovery (run r54-3), so the recovery runs
# again after it.
if {[info exists routed_setup_repair] && $routed_setup_repair} {
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  if {[info exists hold_recovery_ports]} {
    recover_hold_buffers
  }
}

detailed_placement
filler_placement $fill_cells
global_connect
global_route -end_incremental
route_clean
check_placement

save_stage 5_2_route
