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
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin

# HOLD BUFFER RECOVERY
# Hold repair on placement and global-route estimates can leave more hold buffers on a long
# input path than its extracted hold needs, and each costs about twice its FF delay in setup
# at SS. Where the settings name input ports, a hold buffer on the chain from such a port to
# its first register is taken out again while the path's setup slack stays under its hold
# slack without the buffer, and that hold keeps the margin and a guard for the new routes.
if {[info exists hold_recovery_ports]} {
  set block [ord::get_db_block]
  set paths 0
  set removed 0
  foreach port [get_ports $hold_recovery_ports] {
    if {[get_property $port direction] ne "input"} continue
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set chain {}
    set endpoint ""
    while {1} {
      set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $sinks] != 1} break
      set inst [[lindex $sinks 0] getInst]
      if {[[$inst getMaster] isSequential]} {
        set endpoint [lindex $sinks 0]
        break
      }
      set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
      if {[llength $outputs] != 1} break
      lappend chain $inst
      set net [[lindex $outputs 0] getNet]
    }
    if {$endpoint eq ""} continue
    incr paths
    set pin [get_pins [$endpoint getName]]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    foreach inst $chain {
      if {![string match hold* [$inst getName]]} continue
      set name [$inst getName]
      set early [expr {max([get_property [get_pins $name/Y] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise], \
        [get_property [get_pins $name/Y] arrival_min_fall] - [get_property [get_pins $name/A] arrival_min_fall])}]
      set late [expr {min([get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise], \
        [get_property [get_pins $name/Y] arrival_max_fall] - [get_property [get_pins $name/A] arrival_max_fall])}]
      if {$setup >= $hold - $early || $hold - $early < $hold_margin + $hold_recovery_guard} continue
      set source [[$inst findITerm A] getNet]
      set drive [[$inst findITerm Y] getNet]
      foreach iterm [$drive getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $source
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $drive
      set setup [expr {$setup + $late}]
      set hold [expr {$hold - $early}]
      incr removed
    }
  }
  puts [format "HOLD RECOVERY %d hold buffers taken out of %d paths from %s" $removed $paths $hold_recovery_ports]
}

detailed_placement
filler_placement $fill_cells
global_connect
global_route -end_incremental
route_clean
check_placement

save_stage 5_2_route
