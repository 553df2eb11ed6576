source flow/settings/kit.tcl
source flow/settings/$::env(FLOW_LEVEL).tcl
set database $::env(FLOW_OUT)/3_3_place.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc report {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc microns {value} {
  ord::dbu_to_microns $value
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]

# UTILIZATION
# Cells, taps and macros over the core, as sign-off counts it
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$used / $core_area}]
report [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
  [format "%.1f%% of %.0f um2, target %.0f%% within %.0f points" \
    [expr {100 * $utilization}] $core_area [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]

# MACROS: INSIDE, ON GRID, APART
set grid [$tech getManufacturingGrid]
set misplaced {}
foreach macro $macros {
  set box [$macro getBBox]
  lassign [$macro getLocation] x y
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]
      || $x % $grid != 0 || $y % $grid != 0 || [$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend misplaced [$macro getName]
  }
  foreach other $macros {
    if {$other eq $macro || [$other getId] < [$macro getId]} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend misplaced "[$macro getName] overlaps [$other getName]"
    }
  }
}
report [expr {[llength $misplaced] == 0}] macros "[llength $macros] fixed inside the die, on the grid and apart; faults: $misplaced"

# KEEP-OUTS
# No standard cell within the halo of a macro
set intruders 0
set halo [ord::microns_to_dbu $macro_halo]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && $x0 < [$cell xMax] && [$cell yMin] < $y1 && $y0 < [$cell yMax]} {
      incr intruders
    }
  }
}
report [expr {$intruders == 0}] keep-outs "$intruders cells within $macro_halo um of a macro"

# PIN SIDES
# The bands are south and north of the macro row; a partition without macros has one band.
set row_bottom [$die yMax]
set row_top [$die yMin]
foreach macro $macros {
  set row_bottom [expr {min($row_bottom, [[$macro getBBox] yMin])}]
  set row_top [expr {max($row_top, [[$macro getBBox] yMax])}]
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set rule {}
  foreach {patterns edge band} $pin_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set rule [list $edge $band]
        break
      }
    }
    if {$rule ne {}} break
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set sides {}
  if {[$box xMax] >= [$die xMax]} { lappend sides east }
  if {[$box xMin] <= [$die xMin]} { lappend sides west }
  if {[$box yMax] >= [$die yMax]} { lappend sides north }
  if {[$box yMin] <= [$die yMin]} { lappend sides south }
  set y [$box yCenter]
  set bands all
  if {$y < $row_bottom} { lappend bands south }
  if {$y > $row_top} { lappend bands north }
  if {$rule eq {} || [lindex $rule 0] ni $sides || [lindex $rule 1] ni $bands} {
    lappend misplaced "$name ($sides [lrange $bands 1 end])"
  }
  incr counted
}
report [expr {[llength $misplaced] == 0}] pin-sides "$counted signal pins; off their side: [lrange $misplaced 0 9]"

# PIN CLEARANCE
# No signal pin on a supply strap, rail or via, nor nearer to one than its layer's spacing
set supply_shapes [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
      foreach shape $shapes {
        dict lappend supply_shapes [[$shape getTechLayer] getName] \
          [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]]
      }
    }
  }
}
set crowded {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr checked
      set layer [$box getTechLayer]
      if {![dict exists $supply_shapes [$layer getName]]} continue
      set space [$layer getSpacing]
      set x0 [expr {[$box xMin] - $space}]
      set y0 [expr {[$box yMin] - $space}]
      set x1 [expr {[$box xMax] + $space}]
      set y1 [expr {[$box yMax] + $space}]
      foreach shape [dict get $supply_shapes [$layer getName]] {
        lassign $shape shape_x0 shape_y0 shape_x1 shape_y1 net
        if {$shape_x0 < $x1 && $x0 < $shape_x1 && $shape_y0 < $y1 && $y0 < $shape_y1} {
          lappend crowded "[$bterm getName] ($net on [$layer getName])"
          break
        }
      }
    }
  }
}
report [expr {[llength $crowded] == 0}] pin-clearance \
  "$checked signal pin shapes; on or too near a supply shape: [llength $crowded] [lrange $crowded 0 9]"

# MACRO ORIENTATION
# Primaries (even index) face east and mirrors west, and every SRAM turns its address
# pins south of its read data pins.
set wrong {}
foreach macro $macros {
  set index [sram_index [$macro getName]]
  if {$index < 0} {
    lappend wrong "[$macro getName] unnamed"
    continue
  }
  set pin_x {}
  set address_y {}
  set read_y {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    lappend pin_x [$box xCenter]
    if {[string match addr_in* [[$iterm getMTerm] getName]]} { lappend address_y [$box yCenter] }
    if {[string match rd_out* [[$iterm getMTerm] getName]]} { lappend read_y [$box yCenter] }
  }
  set mean_x [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
  set faces_east [expr {$mean_x > [[$macro getBBox] xCenter]}]
  set address_south [expr {[tcl::mathop::+ {*}$address_y] / [llength $address_y] < [tcl::mathop::+ {*}$read_y] / [llength $read_y]}]
  if {$faces_east != ($index % 2 == 0) || !$address_south} {
    lappend wrong "[$macro getName] [$macro getOrient]"
  }
}
report [expr {[llength $wrong] == 0}] macro-orientation "[llength $macros] macros; wrong: $wrong"

# SCAN CHAINS
# Each chain is traced from scan_in through SI pins, and through buffers and inverters
# that repair put on the way, to scan_out.
proc next_flop {net} {
  set seen {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [$master getName]]} {
        return $inst
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]] && [$inst getId] ni $seen} {
        lappend seen [$inst getId]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return ""
}

proc reaches_port {net port} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return 0
}

set scan_chains 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} { incr scan_chains }
}
# Spare flip-flops are off the chains by design, and counted apart.
source flow/settings/spares.tcl
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[string match ${spare_prefix}* [$inst getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
set stitched 0
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] missing"
    continue
  }
  set flop [next_flop [$port getNet]]
  set length 0
  set last ""
  while {$flop ne "" && $length <= $scan_flops} {
    incr length
    set last $flop
    set flop [next_flop [[$flop findITerm QN] getNet]]
  }
  lappend lengths $length
  incr stitched $length
  if {$last eq "" || ![reaches_port [[$last findITerm QN] getNet] "scan_out\[$chain\]"]} {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
  } elseif {[regexp $sync_first_stage_pattern [$last getName]]} {
    lappend chain_faults "chain $chain ends on [$last getName]"
  }
  if {$length > $scan_chain_limit} {
    lappend chain_faults "chain $chain has $length flops"
  }
}
if {$stitched != $scan_flops} {
  lappend chain_faults "$stitched of $scan_flops scan flops on chains"
}
report [expr {[llength $chain_faults] == 0}] scan-chains "$scan_chains chains of $lengths flops, limit $scan_chain_limit, $spare_flops spare flops off the chains; faults: $chain_faults"

# ROUTING LAYERS
# Settings, pins and supply wires stay within M1 to M5, and the supply pins are on M5.
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set bottom_level [[$tech findLayer $min_routing_layer] getRoutingLevel]
set layer_faults {}
if {$bottom_level < 1 || $top_level > [[$tech findLayer M5] getRoutingLevel]} {
  lappend layer_faults "settings $min_routing_layer-$max_routing_layer"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend layer_faults "[$bterm getName] on [$layer getName]"
      }
      if {[$bterm getSigType] in {POWER GROUND} && [$layer getName] ne $max_routing_layer} {
        lappend layer_faults "supply pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
set supply_pins 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach bterm [$net getBTerms] { incr supply_pins [llength [$bterm getBPins]] }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend layer_faults "[$net getName] wire on [$layer getName]"
        break
      }
    }
  }
}
if {$supply_pins == 0} {
  lappend layer_faults "no supply pins"
}
report [expr {[llength $layer_faults] == 0}] routing-layers "signals $min_routing_layer-$max_routing_layer, $supply_pins supply pins; faults: [lrange $layer_faults 0 9]"

# SUPPLY PINS OF CELLS
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
report [expr {$open_supplies == 0}] supply-pins "$open_supplies supply pins of cells unconnected"

if {$failures > 0} {
  error "$failures floorplan checks failed on $database"
}
