source flow/open.tcl
source flow/settings/clock_top.tcl
foreach file [block_libraries SS] {
  read_liberty $file
}
open_stage 3_3_place
set block [ord::get_db_block]
set db [ord::get_db]

# TREE LAYERS
# The router keeps clock nets that reach no register or partition on the tree's layers,
# which holds every net of the H-tree but the short ones from the tap drivers into their
# taps. The estimates then price those nets on the same layers.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $htree_layers -]
clock_wire_rc

proc to_microns {value} {
  return [ord::dbu_to_microns $value]
}

proc centre_of {box} {
  list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# SPACE FOR BUFFERS
# The rectangles that no partition covers, at least as wide and high as a row piece and
# clear of the rows' halo: the channels and the centre column's north and south bands.
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend partition_boxes [list [expr {[to_microns [$box xMin]] - $block_halo}] [expr {[to_microns [$box yMin]] - $block_halo}] \
      [expr {[to_microns [$box xMax]] + $block_halo}] [expr {[to_microns [$box yMax]] + $block_halo}]]
  }
}
set cuts [list 0.0 $die_width]
foreach box $partition_boxes {
  lappend cuts [lindex $box 0] [lindex $box 2]
}
set cuts [lsort -real -unique $cuts]
set buffer_space {}
foreach west [lrange $cuts 0 end-1] east [lrange $cuts 1 end] {
  if {$east - $west < $min_row_piece} continue
  set covered {}
  foreach box $partition_boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 < $east && $x1 > $west} {
      lappend covered [list $y0 $y1]
    }
  }
  set bottom 0.0
  foreach span [concat [lsort -real -index 0 $covered] [list [list $die_height $die_height]]] {
    lassign $span y0 y1
    if {$y0 - $bottom >= $min_row_piece} {
      lappend buffer_space [list $west $bottom $east $y0]
    }
    set bottom [expr {max($bottom, $y1)}]
  }
}
foreach rectangle $buffer_space {
  lassign $rectangle x0 y0 x1 y1
  puts [format "HTREE buffer space x %.3f to %.3f, y %.3f to %.3f um" $x0 $x1 $y0 $y1]
}

# Point of the buffer space nearest to a point
proc nearest_space {point} {
  global buffer_space
  lassign $point x y
  set best {}
  foreach rectangle $buffer_space {
    lassign $rectangle x0 y0 x1 y1
    set candidate [list [expr {min(max($x, $x0 + 1.0), $x1 - 1.0)}] [expr {min(max($y, $y0 + 1.0), $y1 - 1.0)}]]
    if {$best eq "" || [distance $candidate $point] < [distance $best $point]} {
      set best $candidate
    }
  }
  return $best
}

# TAPS
# Each partition's clock pin on the core clock's port net is a tap. The top logic's tap is
# the input of its tree's root buffer, which stands at the centre of the top's registers.
set clock_name core_clk
set clock_port [$block findBTerm [get_name [lindex [get_property [get_clocks $clock_name] sources] 0]]]
set clock_net [$clock_port getNet]
set port_point [centre_of [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]]

set taps [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict set taps [$inst getName] [list $iterm [centre_of [$iterm getBBox]]]
  }
}

set top_sum_x 0.0
set top_sum_y 0.0
set top_registers 0
foreach register [all_registers -clock $clock_name -edge_triggered -cells] {
  set inst [$block findInst [get_full_name $register]]
  if {[[$inst getMaster] isBlock]} continue
  lassign [centre_of [$inst getBBox]] x y
  set top_sum_x [expr {$top_sum_x + $x}]
  set top_sum_y [expr {$top_sum_y + $y}]
  incr top_registers
}
set top_centre [list [expr {$top_sum_x / $top_registers}] [expr {$top_sum_y / $top_registers}]]
set top_root_point [nearest_space $top_centre]
puts [format "HTREE %d top registers of %s, centred at %.1f %.1f um, root buffer at %.1f %.1f um" \
  $top_registers $clock_name {*}$top_centre {*}$top_root_point]

# BUFFERS
proc new_buffer {name master point} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  place_buffer $inst $point
  return $inst
}

proc place_buffer {inst point} {
  lassign $point x y
  set master [$inst getMaster]
  set x [expr {$x - [to_microns [$master getWidth]] / 2}]
  set y [expr {$y - [to_microns [$master getHeight]] / 2}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# A net is never named as its driver, because the netlist keeps instances and nets in one
# name space.
proc new_net {name driver loads} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $net
}

# Root under the clock pin, and the branch buffers side by side at the centre, level with
# the way taps, so that every branch leaves from one point.
set way_ys [lmap {name tap} $taps {lindex $tap 1 1}]
set centre_point [nearest_space [list [lindex $port_point 0] [expr {[tcl::mathop::+ {*}$way_ys] / [llength $way_ys]}]]]
set root [new_buffer clock_htree_root $htree_buffer [nearest_space $port_point]]
[$root findITerm A] connect $clock_net

set top_root [new_buffer clock_top_root $top_root_buffer $top_root_point]
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {$inst ne $root && ![[$inst getMaster] isBlock]} {
    lappend top_sinks $iterm
  }
}
set top_net [new_net clock_top $top_root $top_sinks]
dict set taps top [list [$top_root findITerm A] $top_root_point]

set trunk [odb::dbNet_create $block clock_htree_trunk]
$trunk setSigType CLOCK
[$root findITerm Y] connect $trunk

set branches [dict create]
dict for {name tap} $taps {
  lassign $tap pin point
  set label [string map {u_ ""} $name]
  set branch [new_buffer clock_htree_${label}_branch [lindex $htree_branch_buffers 0] $centre_point]
  [$branch findITerm A] connect $trunk
  set drive_point [nearest_space $point]
  set drive [new_buffer clock_htree_${label}_drive $htree_drive_buffer $drive_point]
  set fold [new_buffer clock_htree_${label}_fold $htree_buffer $drive_point]
  new_net clock_htree_${label}_branch_out $branch [list [$fold findITerm A]]
  new_net clock_htree_${label}_fold_out $fold [list [$drive findITerm A]]
  new_net clock_htree_${label}_tap $drive [list $pin]
  set natural [distance $centre_point $drive_point]
  dict set branches $name [dict create pin $pin drive $drive_point branch $branch fold $fold natural $natural]
}

# DELAY LINES
# A partition whose own tree reaches its flip-flops sooner than the deepest partition's
# gets a line of buffers between its tap driver and its clock pin, so that the flip-flops
# of all partitions are clocked together. Its tap is then the line's first input.
set_propagated_clock [all_clocks]
proc pin_arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

set depths [dict create]
dict for {name branch} $branches {
  if {$name eq "top"} continue
  dict set depths $name [tree_depth [[[[dict get $branch pin] getInst] getMaster] getName]]
}
set deepest [tcl::mathfunc::max {*}[dict values $depths]]
dict for {name depth} $depths {
  set wanted [expr {$deepest - $depth}]
  if {$wanted < $delay_line_step} continue
  set branch [dict get $branches $name]
  set pin [dict get $branch pin]
  set label [string map {u_ ""} $name]
  set line {}
  set delay 0.0
  while {$delay < $wanted - $delay_line_step / 2} {
    set buffer [new_buffer clock_htree_${label}_delay[llength $line] $delay_line_buffer [dict get $branch drive]]
    [$buffer findITerm A] connect [$pin getNet]
    new_net [$buffer getName]_out $buffer [list $pin]
    lappend line $buffer
    estimate_parasitics -placement
    set delay [expr {[pin_arrival $pin] - [pin_arrival [[lindex $line 0] findITerm A]]}]
  }
  dict set branches $name pin [[lindex $line 0] findITerm A]
  puts [format "HTREE %s delay line: %d buffers, %.1f ps for a tree %.1f ps shallower than the deepest" \
    $name [llength $line] $delay $wanted]
}
detailed_placement

# FOLDS
# A branch's length runs from the centre to its fold buffer and on to its tap driver. The
# fold buffer takes the point of the buffer space whose two distances add up to the length,
# and of those the one nearest the tap driver, so that the extra wire stays beside the tap.
set grid_step 1.0
set grid_points {}
foreach rectangle $buffer_space {
  lassign $rectangle x0 y0 x1 y1
  for {set x [expr {$x0 + 1.0}]} {$x <= $x1 - 1.0} {set x [expr {$x + $grid_step}]} {
    for {set y [expr {$y0 + 1.0}]} {$y <= $y1 - 1.0} {set y [expr {$y + $grid_step}]} {
      lappend grid_points [list $x $y]
    }
  }
}

# Point of the buffer space that folds a branch nearest to the length asked. The buffer
# space is not one piece, so some lengths have no point, and the nearest is taken. Of the
# points that give the length, the branch takes the one that keeps its longer wire
# shortest.
proc fold_point {drive length} {
  global grid_points centre_point grid_step
  set errors {}
  foreach point $grid_points {
    lappend errors [expr {abs([distance $centre_point $point] + [distance $point $drive] - $length)}]
  }
  set least [tcl::mathfunc::min {*}$errors]
  set best {}
  set best_span 0.0
  foreach point $grid_points error $errors {
    if {$error > $least + $grid_step / 2} continue
    set span [expr {max([distance $centre_point $point], [distance $point $drive])}]
    if {$best eq "" || $span < $best_span} {
      set best $point
      set best_span $span
    }
  }
  return $best
}

# Late arrival of the rising edge at each tap, in ps at SS
proc tap_arrivals {} {
  global branches
  set arrivals [dict create]
  dict for {name branch} $branches {
    set pin [dict get $branch pin]
    set arrival [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise]
    dict set arrivals $name $arrival
  }
  return $arrivals
}

# The far taps take their natural length. Each other branch is lengthened until its tap
# sees the far taps' arrival; the slope of arrival over length comes from the last two
# rounds of each branch. A branch whose fold cannot grow any more, because no buffer space
# lies farther out near its tap, gets a weaker branch buffer and is folded again. Arrivals
# are timed on placement estimates, which are steady from round to round; global routes
# move the long folds' arrivals by several ps from one route to the next.
set far_length [tcl::mathfunc::max {*}[lmap {name branch} $branches {dict get $branch natural}]]
set asked [dict create]
set lengths [dict create]
set slopes [dict create]
set previous [dict create]
set branch_sizes [dict create]
dict for {name branch} $branches {
  dict set asked $name $far_length
  dict set slopes $name 0.3
  dict set branch_sizes $name 0
}

for {set round 1} {$round <= $htree_fold_rounds} {incr round} {
  dict for {name branch} $branches {
    set drive [dict get $branch drive]
    set point [fold_point $drive [dict get $asked $name]]
    place_buffer [dict get $branch fold] $point
    dict set lengths $name [expr {[distance $centre_point $point] + [distance $point $drive]}]
    [dict get $branch branch] swapMaster [$db findMaster [lindex $htree_branch_buffers [dict get $branch_sizes $name]]]
  }
  detailed_placement
  estimate_parasitics -placement
  set arrivals [tap_arrivals]

  set unfolded {}
  dict for {name branch} $branches {
    if {[dict get $lengths $name] <= [dict get $branch natural] + $grid_step} {
      lappend unfolded [dict get $arrivals $name]
    }
  }
  set values [dict values $arrivals]
  set reference [tcl::mathfunc::max {*}[expr {[llength $unfolded] ? $unfolded : $values}]]
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  puts [format "HTREE round %d: spread %.1f ps, %s" $round $spread \
    [join [lmap {name arrival} $arrivals {format "%s %.1f ps at %.0f um" $name $arrival [dict get $lengths $name]}] ", "]]
  if {$spread <= $htree_balance_tolerance} break

  dict for {name branch} $branches {
    set length [dict get $lengths $name]
    set arrival [dict get $arrivals $name]
    set early [expr {$reference - $arrival}]
    set size [dict get $branch_sizes $name]
    if {$early > $htree_balance_tolerance && [dict get $asked $name] > $length + 2 * $grid_step \
        && $size < [llength $htree_branch_buffers] - 1} {
      dict set branch_sizes $name [incr size]
      dict unset previous $name
      dict set asked $name $length
      continue
    }
    if {[dict exists $previous $name]} {
      lassign [dict get $previous $name] last_length last_arrival
      if {abs($length - $last_length) >= 2 * $grid_step} {
        dict set slopes $name [expr {min(2.0, max(0.05, ($arrival - $last_arrival) / ($length - $last_length)))}]
      }
    }
    dict set previous $name [list $length $arrival]
    dict set asked $name [expr {max([dict get $branch natural], $length + $early / [dict get $slopes $name])}]
  }
}
if {$spread > $htree_spread_limit} {
  error [format "tap spread %.1f ps after %d rounds is over the %.0f ps limit" $spread $htree_fold_rounds $htree_spread_limit]
}

# HOLDING THE TREE
# The buffers keep their places and cells through the later repairs, and double spacing
# keeps the coupling of the tree's nets down.
create_ndr -name clock_htree -spacing *2
foreach inst [$block getInsts] {
  if {[string match clock_htree_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[string match clock_htree_* [$net getName]]} {
    assign_ndr -ndr clock_htree -net [$net getName]
    set_dont_touch [get_nets [$net getName]]
  }
}
set_dont_touch [get_cells clock_top_root]
set_dont_touch [get_nets [$clock_net getName]]

dict for {name branch} $branches {
  set fold [dict get $branch fold]
  puts [format "HTREE %s: arrival %.1f ps, %.0f um from the centre, %.0f um unfolded, branch buffer %s, fold buffer at %.1f %.1f um" \
    $name [dict get $arrivals $name] [dict get $lengths $name] [dict get $branch natural] \
    [[[dict get $branch branch] getMaster] getName] {*}[centre_of [$fold getBBox]]]
}

save_stage 4_1_htree
