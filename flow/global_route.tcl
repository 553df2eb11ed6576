source flow/open.tcl
if {[info exists block_lefs]} {
  foreach file [block_libraries SS] {
    read_liberty $file
  }
}
open_stage 3_3_place
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# GLOBAL ROUTE
# A route that ends with overflow is kept, so that its congestion can be read and drawn.
# The route check fails it.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
file mkdir $out/reports
global_route -guide_file $out/4_1_global_route.guide -congestion_report_file $out/reports/4_1_congestion.rpt \
  -allow_congestion -verbose

save_stage 4_1_global_route
write_def $out/4_1_global_route.def

# CONGESTION MAP
# Capacity and usage of each gcell on each signal layer, for the picture, which is drawn
# by a tool that reads the layout as DEF only. Usage counts the tracks that supply wires
# and blockages take as well as routes.
set grid [$block getGCellGrid]
set map [open $out/4_1_congestion_map.txt w]
puts $map "layer x y capacity usage"
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set bottom [[$tech findLayer $min_routing_layer] getRoutingLevel]
set top [[$tech findLayer $max_routing_layer] getRoutingLevel]
for {set level $bottom} {$level <= $top} {incr level} {
  set layer [$tech findRoutingLayer $level]
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      puts $map [format "%s %d %d %.0f %.0f" [$layer getName] $x $y [$grid getCapacity $layer $x $y] [$grid getUsage $layer $x $y]]
    }
  }
}
close $map
