source flow/settings/kit.tcl
source flow/settings/$::env(PICTURE_LEVEL).tcl

# LAYOUT
# The layout comes as DEF, over the kit's views, the SRAM's and, at the top, the
# partitions' abstracts.
foreach lef [level_lefs] {
  read_lef $lef
}
if {[info exists block_lefs]} {
  foreach lef $block_lefs {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# CONGESTION
# The router's capacity and usage of each gcell and layer, as the route stage wrote them,
# summed over squares of three by three gcells, so that the picture shows the channels and
# bands rather than the grain of single gcells
set congestion [info exists ::env(PICTURE_CONGESTION)]
if {$congestion} {
  set grid [$block getGCellGrid]
  set step [expr {3 * ([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0])}]
  set capacity [dict create]
  set usage [dict create]
  set map [open $::env(PICTURE_CONGESTION)]
  gets $map
  while {[gets $map line] >= 0} {
    lassign $line layer x y gcell_capacity gcell_usage
    set key [list $layer [expr {$x / 3}] [expr {$y / 3}]]
    dict incr capacity $key $gcell_capacity
    dict incr usage $key $gcell_usage
  }
  close $map
  $grid resetGrid
  set die [$block getDieArea]
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step + 1}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step + 1}] $step
  dict for {key total} $capacity {
    lassign $key layer x y
    $grid setCapacity [$tech findLayer $layer] $x $y $total
    $grid setUsage [$tech findLayer $layer] $x $y [dict get $usage $key]
  }
}

# PICTURE
# Macros and partitions by their outlines, without inner shapes and supply wires, which
# would cover everything at this scale. Standard cells are drawn highlighted, because the
# viewer leaves out cells that are smaller than a pixel.
gui::fit
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
if {$congestion} {
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing rebuild
  gui::set_heatmap Routing ShowLegend 1
} elseif {[info exists ::env(PICTURE_ROUTED)]} {
  # A routed layout shows its signal and clock wires over the cells.
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
} else {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      gui::highlight_inst [$inst getName] 0
    }
  }
}
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]

save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
