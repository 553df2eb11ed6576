source flow/settings/kit.tcl
source flow/settings/$::env(FLOW_LEVEL).tcl
set database $::env(FLOW_OUT)/4_1_global_route.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$database has no global route"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set columns [expr {[llength $grid_x] - 1}]
set rows [expr {[llength $grid_y] - 1}]
set layers {}
for {set level [[$tech findLayer $min_routing_layer] getRoutingLevel]} {$level <= [[$tech findLayer $max_routing_layer] getRoutingLevel]} {incr level} {
  lappend layers [$tech findRoutingLayer $level]
}
set failures 0

proc microns {value} {
  format %.3f [ord::dbu_to_microns $value]
}

# Indices of the gcells that reach into the open interval low to high
proc gcell_span {lines low high} {
  set first -1
  set last -1
  for {set index 0} {$index < [llength $lines] - 1} {incr index} {
    if {[lindex $lines [expr {$index + 1}]] > $low && [lindex $lines $index] < $high} {
      if {$first < 0} { set first $index }
      set last $index
    }
  }
  return [list $first $last]
}

# Sums of usage, capacity and overflow of one layer over gcell columns and rows
proc layer_sums {layer x0 x1 y0 y1} {
  global grid
  set usage 0.0
  set capacity 0.0
  set overflow 0.0
  set fullest 0.0
  for {set x $x0} {$x <= $x1} {incr x} {
    for {set y $y0} {$y <= $y1} {incr y} {
      set used [$grid getUsage $layer $x $y]
      set available [$grid getCapacity $layer $x $y]
      set usage [expr {$usage + $used}]
      set capacity [expr {$capacity + $available}]
      set overflow [expr {$overflow + max(0.0, $used - $available)}]
      if {$available > 0} { set fullest [expr {max($fullest, $used / $available)}] }
    }
  }
  return [list $usage $capacity $overflow $fullest]
}

# WHOLE LEVEL
# Usage counts the tracks taken by supply wires and blockages as well as by routes.
set total_overflow 0.0
foreach layer $layers {
  lassign [layer_sums $layer 0 [expr {$columns - 1}] 0 [expr {$rows - 1}]] usage capacity overflow
  set total_overflow [expr {$total_overflow + $overflow}]
  puts [format "LAYER %s: usage %.0f of %.0f tracks (%.1f%%), overflow %.0f" [$layer getName] $usage $capacity \
    [expr {100 * $usage / $capacity}] $overflow]
}
if {$total_overflow > 0} {
  puts [format "FAIL overflow: %.0f tracks over capacity" $total_overflow]
  incr failures
} else {
  puts "PASS overflow: none"
}

# PIN CHANNELS
# The gaps between neighbouring SRAMs of the row. Each channel takes in the gcells on
# either side that hold the SRAM pins, and its openings are its first and last gcell rows.
# A level without SRAMs has none.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [lmap entry [lsort -integer -index 0 $macros] {lindex $entry 1}]
set channels {}
foreach west [lrange $macros 0 end-1] east [lrange $macros 1 end] {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  if {[$east_box xMin] > [$west_box xMax]} {
    lappend channels [list [$west_box xMax] [$east_box xMin] [expr {max([$west_box yMin], [$east_box yMin])}] \
      [expr {min([$west_box yMax], [$east_box yMax])}] "[$west getName] | [$east getName]"]
  }
}
if {[llength $macro_masters] > 0 && [llength $channels] == 0} {
  error "no pin channel between the [llength $macros] SRAMs of $database"
}

# Nets whose guides on a vertical layer cross the line y between x0 and x1
proc nets_across {y x0 x1} {
  global block
  set count 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[[$guide getLayer] getDirection] eq "VERTICAL" && [$box yMin] < $y && [$box yMax] > $y
          && [$box xMax] > $x0 && [$box xMin] < $x1} {
        incr count
        break
      }
    }
  }
  return $count
}

set pitch [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set channel_overflow 0.0
set index 0
foreach channel $channels {
  lassign $channel x0 x1 y0 y1 between
  lassign [gcell_span $grid_x [expr {$x0 - $pitch}] [expr {$x1 + $pitch}]] column0 column1
  lassign [gcell_span $grid_y $y0 $y1] row0 row1
  puts [format "CHANNEL %d between %s: x %s to %s um (%s um), y %s to %s um, gcell columns %d to %d" $index $between \
    [microns $x0] [microns $x1] [microns [expr {$x1 - $x0}]] [microns $y0] [microns $y1] $column0 $column1]
  foreach layer $layers {
    set figures {}
    foreach {part first last} [list body $row0 $row1 south $row0 $row0 north $row1 $row1] {
      lassign [layer_sums $layer $column0 $column1 $first $last] usage capacity overflow fullest
      set channel_overflow [expr {$channel_overflow + ($part eq "body" ? $overflow : 0)}]
      lappend figures [format "%s %.0f/%.0f (%.0f%%, fullest gcell %.0f%%, overflow %.0f)" $part $usage $capacity \
        [expr {$capacity > 0 ? 100 * $usage / $capacity : 0}] [expr {100 * $fullest}] $overflow]
    }
    puts "  [$layer getName]: [join $figures {; }]"
  }
  puts [format "  nets across the south opening %d, across the north opening %d" \
    [nets_across $y0 $x0 $x1] [nets_across $y1 $x0 $x1]]
  incr index
}
if {[llength $channels] == 0} {
  puts "SKIP pin-channels: the level has no SRAMs"
} elseif {$channel_overflow > 0} {
  puts [format "FAIL pin-channels: %.0f tracks over capacity in %d channels" $channel_overflow [llength $channels]]
  incr failures
} else {
  puts "PASS pin-channels: no overflow in [llength $channels] channels"
}

if {$failures > 0} {
  error "$failures global route checks failed on $database"
}
