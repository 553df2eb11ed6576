# H-TREE WIRES
# The H-tree's nets are drawn by script, on M6 and M7 with via stacks down to their pins.
# Each net keeps its drawing as a list of pieces in the property htree_route:
#   wire LAYER X1 Y1 X2 Y2   centre line of a wire of the layer's width, in database units
#   via NAME X Y             a via of the technology
# A net is held while other nets are routed: it is then a special net whose pieces are
# special wires, which the router keeps and routes around. It is released into ordinary
# fixed wiring for extraction, timing and the final database.

set htree_route_property htree_route
set htree_stack_layers {M1 M2 M3 M4 M5 M6 M7}
set htree_stack_vias {VIA12 VIA23 VIA34 VIA45 VIA56 VIA67}

# Half lengths of the pads that a via stack leaves on each layer, along the layer's
# direction, which give every pad its minimum area
set htree_pad_half {M1 0 M2 11 M3 11 M4 32 M5 32 M6 20 M7 20}

# Spacing kept from the tree's wires: twice the layer's spacing from another net of the
# tree below M6 and clear of its keep-out strips on M6 and M7, and two free tracks on either
# side of every M6 and M7 wire from other nets, held by those strips. A bus routed on the next track along a branch added a third to that
# branch's capacitance. Power and pins get the spacing that wide metal asks on M4 to M7,
# with a margin.
set htree_margin {M1 30 M2 30 M3 30 M4 80 M5 80 M6 80 M7 80}
set htree_tree_spacing {M1 30 M2 36 M3 36 M4 48 M5 48 M6 150 M7 150}
set htree_keepout_layers {M6 M7}
set htree_keepout_tracks 2
set htree_bin 2000

proc htree_tech_layer {name} {
  [ord::get_db_tech] findLayer $name
}

proc htree_layer_direction {name} {
  string tolower [[htree_tech_layer $name] getDirection]
}

proc htree_width {name} {
  [htree_tech_layer $name] getWidth
}

# Layer boxes of a via at a point: {layer xlo ylo xhi yhi}
set htree_via_cache [dict create]
proc htree_via_boxes {name x y} {
  global htree_via_cache
  if {![dict exists $htree_via_cache $name]} {
    set via [[ord::get_db_tech] findVia $name]
    set boxes {}
    foreach box [$via getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set htree_via_cache $name $boxes
  }
  lmap box [dict get $htree_via_cache $name] {
    lassign $box layer x0 y0 x1 y1
    list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
  }
}

# Metal and cut boxes of a list of pieces
proc htree_piece_boxes {pieces} {
  set boxes {}
  foreach piece $pieces {
    if {[lindex $piece 0] eq "wire"} {
      lassign $piece kind layer x1 y1 x2 y2
      set half [expr {[htree_width $layer] / 2}]
      lappend boxes [list $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
        [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
    } else {
      lassign $piece kind name x y
      lappend boxes {*}[htree_via_boxes $name $x $y]
    }
  }
  return $boxes
}

# PIECES
# Every wire runs on its layer's tracks, as the layers' on-grid rule asks. A stack climbs
# from a point on one layer to the next layer's nearest track in a short step along each
# layer it passes, and each step's wire is long enough for the layer's minimum area.
proc htree_tracks {layer} {
  global htree_track_cache
  if {![info exists htree_track_cache]} {
    set htree_track_cache [dict create]
  }
  if {![dict exists $htree_track_cache $layer]} {
    set grid [[ord::get_db_block] findTrackGrid [htree_tech_layer $layer]]
    if {[htree_layer_direction $layer] eq "horizontal"} {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }
    dict set htree_track_cache $layer [lsort -integer -unique $tracks]
  }
  dict get $htree_track_cache $layer
}

# Track of a layer nearest a coordinate, or the nearest on the side of a second one
proc htree_track {layer value {toward ""}} {
  set tracks [htree_tracks $layer]
  set index [lsearch -integer -sorted -bisect $tracks $value]
  set best ""
  foreach candidate [lrange $tracks [expr {max(0, $index)}] [expr {$index + 1}]] {
    if {$toward ne "" && $candidate != $value && ($candidate - $value) * ($toward - $value) < 0} continue
    if {$best eq "" || abs($candidate - $value) < abs($best - $value)} {
      set best $candidate
    }
  }
  return $best
}

# A wire along a layer's direction between two points of one track, lengthened at both ends
# by the layer's pad
proc htree_step {layer x1 y1 x2 y2} {
  global htree_pad_half
  set half [dict get $htree_pad_half $layer]
  if {[htree_layer_direction $layer] eq "horizontal"} {
    list wire $layer [expr {min($x1, $x2) - $half}] $y1 [expr {max($x1, $x2) + $half}] $y1
  } else {
    list wire $layer $x1 [expr {min($y1, $y2) - $half}] $x1 [expr {max($y1, $y2) + $half}]
  }
}

# Stack from a point on one layer up to M6: the pieces and the point {x y} on the M6 and M7
# tracks where it ends
proc htree_stack_up {x y from {toward ""}} {
  global htree_stack_layers htree_stack_vias
  set pieces {}
  for {set index [lsearch $htree_stack_layers $from]} {$index < 5} {incr index} {
    set layer [lindex $htree_stack_layers $index]
    set upper [lindex $htree_stack_layers [expr {$index + 1}]]
    if {$layer ne "M1"} {
      if {[htree_layer_direction $layer] eq "horizontal"} {
        set next_x [htree_track $upper $x $toward]
        set toward ""
        lappend pieces [htree_step $layer $x $y $next_x $y]
        set x $next_x
      } else {
        set next_y [htree_track $upper $y]
        lappend pieces [htree_step $layer $x $y $x $next_y]
        set y $next_y
      }
    }
    lappend pieces [list via [lindex $htree_stack_vias $index] $x $y]
  }
  set next_x [htree_track M7 $x]
  lappend pieces [htree_step M6 $x $y $next_x $y]
  list $pieces [list $next_x $y]
}

# A turn between M6 and M7, with pads for the minimum area where a leg is short
proc htree_jog {x y} {
  list [list via VIA67 $x $y] [htree_step M6 $x $y $x $y] [htree_step M7 $x $y $x $y]
}

proc htree_wire {layer x1 y1 x2 y2} {
  if {$x1 == $x2 && $y1 == $y2} {
    return {}
  }
  list [list wire $layer $x1 $y1 $x2 $y2]
}

# OBSTACLES
# Boxes of other nets, binned by layer and place. An owner of "" is power, a pin or a
# partition; any other owner is a net of the tree.
proc htree_index_clear {} {
  global htree_index
  set htree_index [dict create]
}

proc htree_index_add {layer x0 y0 x1 y1 owner} {
  global htree_index htree_bin
  for {set bx [expr {$x0 / $htree_bin}]} {$bx <= $x1 / $htree_bin} {incr bx} {
    for {set by [expr {$y0 / $htree_bin}]} {$by <= $y1 / $htree_bin} {incr by} {
      dict lappend htree_index "$layer $bx $by" [list $x0 $y0 $x1 $y1 $owner]
    }
  }
}

proc htree_index_remove {owner} {
  global htree_index
  dict for {key boxes} $htree_index {
    dict set htree_index $key [lsearch -all -inline -not -exact -index 4 $boxes $owner]
  }
}

# Power wires and vias, the pins of the level and the partitions' blocked layers
proc htree_index_fixed {} {
  global htree_stack_layers
  htree_index_clear
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          foreach shape [$box getViaBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer in $htree_stack_layers} {
              htree_index_add $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] ""
            }
          }
        } else {
          set layer [[$box getTechLayer] getName]
          if {$layer in $htree_stack_layers} {
            htree_index_add $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""
          }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        htree_index_add [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [list pin [$bterm getName]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach layer {M1 M2 M3 M4 M5} {
      htree_index_add $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [list block [$inst getName]]
    }
  }
}

# First box of another owner that comes too near one of the boxes, or ""
proc htree_conflict {boxes owner {allowed {}}} {
  global htree_index htree_bin htree_margin htree_tree_spacing
  set die [[ord::get_db_block] getDieArea]
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    if {![dict exists $htree_margin $layer]} continue
    if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
      return [list $layer outside die]
    }
    set margin [dict get $htree_margin $layer]
    set tree_margin [dict get $htree_tree_spacing $layer]
    for {set bx [expr {($x0 - $tree_margin) / $htree_bin}]} {$bx <= ($x1 + $tree_margin) / $htree_bin} {incr bx} {
      for {set by [expr {($y0 - $tree_margin) / $htree_bin}]} {$by <= ($y1 + $tree_margin) / $htree_bin} {incr by} {
        if {![dict exists $htree_index "$layer $bx $by"]} continue
        foreach other [dict get $htree_index "$layer $bx $by"] {
          lassign $other ox0 oy0 ox1 oy1 other_owner
          if {$other_owner eq $owner || $other_owner in $allowed} continue
          set gap [expr {[llength $other_owner] == 1 ? $tree_margin : $margin}]
          if {$ox0 < $x1 + $gap && $ox1 > $x0 - $gap && $oy0 < $y1 + $gap && $oy1 > $y0 - $gap} {
            return [list $layer $other_owner [expr {$ox0 / 1000.0}] [expr {$oy0 / 1000.0}]]
          }
        }
      }
    }
  }
  return ""
}

# TERMINALS
# A terminal is where a route meets a pin: {x y layer pieces allowed}. The point lies on an
# M6 and an M7 track, the pieces join it to the pin and end there on the given layer.
# Allowed names obstacles that the pieces may touch, such as the partition whose pin it is.
proc htree_terminals {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set transform [$inst getTransform]
  set terminals {}
  if {[$master isBlock]} {
    # A partition's pin is reached from just outside its edge, along the pin's layer.
    set outside 400
    set block_box [$inst getBBox]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [[$geometry getTechLayer] getName]
        set box [odb::Rect]
        $box init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $box
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[htree_layer_direction $layer] eq "horizontal"} {
          set out_x [expr {abs($x - [$block_box xMin]) < abs($x - [$block_box xMax]) ? [$block_box xMin] - $outside : [$block_box xMax] + $outside}]
          set entry [htree_step $layer $x $y $out_x $y]
          lassign [htree_stack_up $out_x $y $layer] pieces point
        } else {
          set out_y [expr {abs($y - [$block_box yMin]) < abs($y - [$block_box yMax]) ? [$block_box yMin] - $outside : [$block_box yMax] + $outside}]
          set entry [htree_step $layer $x $y $x $out_y]
          lassign [htree_stack_up $x $out_y $layer] pieces point
        }
        lappend terminals [list {*}$point M6 [concat [list $entry] $pieces] [list [list block [$inst getName]]]]
      }
    }
    return $terminals
  }

  # A cell's pin is reached by a stack from the longest upright piece of its M1 shape, at
  # the M2 tracks that cross it, its middle first.
  set best {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] ne "M1"} continue
      set box [odb::Rect]
      $box init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
      $transform apply $box
      if {$best eq "" || [$box dy] > [lindex $best 3] - [lindex $best 1]} {
        set best [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lassign $best x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set middle [expr {($y0 + $y1) / 2}]
  set ys {}
  foreach y [htree_tracks M2] {
    if {$y - 11 >= $y0 && $y + 11 <= $y1} {
      lappend ys $y
    }
  }
  foreach y [lsort -command [list apply {{middle a b} {expr {abs($a - $middle) - abs($b - $middle)}}} $middle] $ys] {
    lassign [htree_stack_up $x $y M1 [[$inst getBBox] xCenter]] pieces point
    lappend terminals [list {*}$point M6 $pieces {}]
  }
  return [lrange $terminals 0 2]
}

# A point on a wire of the same net, on M7
proc htree_point_terminal {x y} {
  list [list $x $y M7 {} {}]
}

# Pieces from a terminal's pin to the given layer at its point
proc htree_reach {terminal layer} {
  global htree_pad_half
  lassign $terminal x y base pieces
  if {$layer eq $base} {
    return $pieces
  }
  concat $pieces [list [list via VIA67 $x $y] [htree_step $layer $x $y $x $y]]
}

# Routes between two terminals, most direct first: an M6 leg and an M7 leg either way
# round, then three legs with the middle one moved out step by step.
proc htree_candidates {from to steps} {
  lassign $from px py
  lassign $to qx qy
  set candidates {}
  lappend candidates [concat [htree_reach $from M6] [htree_wire M6 $px $py $qx $py] \
    [htree_jog $qx $py] [htree_wire M7 $qx $py $qx $qy] [htree_reach $to M7]]
  lappend candidates [concat [htree_reach $from M7] [htree_wire M7 $px $py $px $qy] \
    [htree_jog $px $qy] [htree_wire M6 $px $qy $qx $qy] [htree_reach $to M6]]
  set pitch 64
  set middle_y [htree_track M6 [expr {($py + $qy) / 2}]]
  set middle_x [htree_track M7 [expr {($px + $qx) / 2}]]
  for {set step 1} {$step <= $steps} {incr step} {
    foreach sign {1 -1} {
      set y [expr {$middle_y + $sign * $step * $pitch}]
      if {$px != $qx} {
        lappend candidates [concat [htree_reach $from M7] [htree_wire M7 $px $py $px $y] [htree_jog $px $y] \
          [htree_wire M6 $px $y $qx $y] [htree_jog $qx $y] [htree_wire M7 $qx $y $qx $qy] [htree_reach $to M7]]
      }
      set x [expr {$middle_x + $sign * $step * $pitch}]
      if {$py != $qy} {
        lappend candidates [concat [htree_reach $from M6] [htree_wire M6 $px $py $x $py] [htree_jog $x $py] \
          [htree_wire M7 $x $py $x $qy] [htree_jog $x $qy] [htree_wire M6 $x $qy $qx $qy] [htree_reach $to M6]]
      }
    }
  }
  return $candidates
}

# The shortest route between any terminal of each end that meets no obstacle. Candidates
# are tried in order of length, so a detour is taken only where the direct ways are
# blocked.
proc htree_route {owner froms tos {steps 400}} {
  set tried {}
  foreach from $froms {
    foreach to $tos {
      foreach pieces [htree_candidates $from $to $steps] {
        lappend tried [list [htree_length $pieces] $pieces [concat [lindex $from 4] [lindex $to 4]]]
      }
    }
  }
  set first {}
  foreach candidate [lsort -integer -index 0 $tried] {
    lassign $candidate length pieces allowed
    set conflict [htree_cuts_apart $pieces]
    if {$conflict eq ""} {
      set conflict [htree_conflict [htree_piece_boxes $pieces] $owner $allowed]
    }
    if {$conflict eq ""} {
      return $pieces
    }
    if {[llength $first] < 8 && $conflict ni $first} {
      lappend first $conflict
    }
  }
  set route [htree_route_stub $owner $froms $tos]
  if {$route ne ""} {
    return $route
  }
  error "no route for $owner among [llength $tried] candidates from [lmap t $froms {lrange $t 0 2}] to [lmap t $tos {lrange $t 0 2}], the shortest meet [join $first {, }]"
}

# Where both legs from one end are blocked there, as beside a power via row or another
# branch's leg, the route leaves that end by a short stub first and turns three times.
# Either end may be the blocked one.
proc htree_route_stub {owner froms tos {stubs 24} {steps 160}} {
  set pitch 64
  foreach pair [list [list $froms $tos] [list $tos $froms]] {
    lassign $pair starts ends
    foreach from $starts {
      foreach to $ends {
        lassign $from px py
        lassign $to qx qy
        set allowed [concat [lindex $from 4] [lindex $to 4]]
        for {set k 1} {$k <= $stubs} {incr k} {
          foreach sign {1 -1} {
            set c1 [expr {$px + $sign * $k * $pitch}]
            set stub [concat [htree_reach $from M6] [htree_wire M6 $px $py $c1 $py] [htree_jog $c1 $py]]
            if {[htree_conflict [htree_piece_boxes $stub] $owner $allowed] ne ""} continue
            set middle [htree_track M6 [expr {($py + $qy) / 2}]]
            for {set step 0} {$step <= $steps} {incr step} {
              foreach side {1 -1} {
                set c2 [expr {$middle + $side * $step * $pitch}]
                set pieces [concat $stub [htree_wire M7 $c1 $py $c1 $c2] [htree_jog $c1 $c2] \
                  [htree_wire M6 $c1 $c2 $qx $c2] [htree_jog $qx $c2] [htree_wire M7 $qx $c2 $qx $qy] [htree_reach $to M7]]
                if {[htree_cuts_apart $pieces] eq "" && [htree_conflict [htree_piece_boxes $pieces] $owner $allowed] eq ""} {
                  return $pieces
                }
              }
            }
          }
        }
        for {set k 1} {$k <= $stubs} {incr k} {
          foreach sign {1 -1} {
            set c1 [expr {$py + $sign * $k * $pitch}]
            set stub [concat [htree_reach $from M7] [htree_wire M7 $px $py $px $c1] [htree_jog $px $c1]]
            if {[htree_conflict [htree_piece_boxes $stub] $owner $allowed] ne ""} continue
            set middle [htree_track M7 [expr {($px + $qx) / 2}]]
            for {set step 0} {$step <= $steps} {incr step} {
              foreach side {1 -1} {
                set c2 [expr {$middle + $side * $step * $pitch}]
                set pieces [concat $stub [htree_wire M6 $px $c1 $c2 $c1] [htree_jog $c2 $c1] \
                  [htree_wire M7 $c2 $c1 $c2 $qy] [htree_jog $c2 $qy] [htree_wire M6 $c2 $qy $qx $qy] [htree_reach $to M6]]
                if {[htree_cuts_apart $pieces] eq "" && [htree_conflict [htree_piece_boxes $pieces] $owner $allowed] eq ""} {
                  return $pieces
                }
              }
            }
          }
        }
      }
    }
  }
  return ""
}

# Two different M6 to M7 cuts of a route must keep the cut spacing, which one track step
# between them does not.
proc htree_cuts_apart {pieces} {
  set points [lsort -unique [lmap piece $pieces {
    if {[lindex $piece 0] ne "via" || [lindex $piece 1] ne "VIA67"} continue
    lrange $piece 2 3
  }]]
  set cut 32
  set spacing 34
  foreach a $points {
    foreach b $points {
      if {$a eq $b} continue
      set dx [expr {max(0, abs([lindex $a 0] - [lindex $b 0]) - $cut)}]
      set dy [expr {max(0, abs([lindex $a 1] - [lindex $b 1]) - $cut)}]
      if {hypot($dx, $dy) < $spacing} {
        return [list V6 cuts [expr {[lindex $a 0] / 1000.0}] [expr {[lindex $a 1] / 1000.0}]]
      }
    }
  }
  return ""
}

proc htree_length {pieces} {
  set length 0
  foreach piece $pieces {
    if {[lindex $piece 0] eq "wire"} {
      lassign $piece kind layer x1 y1 x2 y2
      incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    }
  }
  return $length
}

# Enters a net's pieces into the index and keeps them on the net
proc htree_keep {net pieces} {
  global htree_route_property
  set pieces [lsort -unique $pieces]
  foreach box [htree_piece_boxes $pieces] {
    htree_index_add {*}$box [$net getName]
  }
  set property [odb::dbStringProperty_find $net $htree_route_property]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $net $htree_route_property $pieces
  } else {
    $property setValue $pieces
  }
}

proc htree_pieces {net} {
  global htree_route_property
  set property [odb::dbStringProperty_find $net $htree_route_property]
  if {$property eq "NULL"} {
    return ""
  }
  $property getValue
}

proc htree_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[htree_pieces $net] ne ""} {
      lappend nets $net
    }
  }
  return $nets
}

# DRAWING
# A net that ends on a partition's pin is joined to it by the router, because the pin lies
# under the partition's blockage, which a held wire may not touch. Its drawing serves the
# balancing until then, and it is never held.
proc htree_enters_block {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc htree_drawn_flag {net {value ""}} {
  set property [odb::dbIntProperty_find $net htree_drawn]
  if {$value eq ""} {
    return [expr {$property eq "NULL" ? 0 : [$property getValue]}]
  }
  if {$property eq "NULL"} {
    odb::dbIntProperty_create $net htree_drawn $value
  } else {
    $property setValue $value
  }
}

# Ordinary fixed wiring, which extraction, timing and the final database read
proc htree_release {} {
  foreach net [htree_nets] {
    if {[htree_enters_block $net]} {
      if {[$net getWire] ne "NULL"} continue
      htree_drawn_flag $net 1
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach piece [htree_pieces $net] {
      if {[lindex $piece 0] eq "wire"} {
        lassign $piece kind layer x1 y1 x2 y2
        $encoder newPath [htree_tech_layer $layer] FIXED
        $encoder addPoint $x1 $y1
        $encoder addPoint $x2 $y2
      } else {
        lassign $piece kind name x y
        set via [[ord::get_db_tech] findVia $name]
        $encoder newPath [$via getBottomLayer] FIXED
        $encoder addPoint $x $y
        $encoder addTechVia $via
      }
    }
    $encoder end
  }
}

# Special wiring, which the router keeps
proc htree_hold {} {
  foreach net [htree_nets] {
    if {[htree_enters_block $net]} {
      if {[htree_drawn_flag $net] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      htree_drawn_flag $net 0
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net setSpecial
    set swire [odb::dbSWire_create $net FIXED]
    foreach piece [htree_pieces $net] {
      if {[lindex $piece 0] eq "wire"} {
        lassign [lindex [htree_piece_boxes [list $piece]] 0] layer x0 y0 x1 y1
        odb::dbSBox_create $swire [htree_tech_layer $layer] $x0 $y0 $x1 $y1 NONE
      } else {
        lassign $piece kind name x y
        odb::dbSBox_create $swire [[ord::get_db_tech] findVia $name] $x $y NONE
      }
    }
  }
}

# Keep-out strips over the tracks beside every M6 and M7 wire of the tree, so that the
# router leaves them free. Each strip covers half of one track's wire, narrower than the
# layer's wide-metal width so that only the plain spacing holds from it, and stops short of
# the wire's ends, where the end-of-line rules would count it as metal.
proc htree_keepouts {} {
  global htree_keepout_layers htree_keepout_tracks
  set block [ord::get_db_block]
  set short 100
  foreach net [htree_nets] {
    if {[htree_enters_block $net]} continue
    foreach piece [htree_pieces $net] {
      lassign $piece kind layer x1 y1 x2 y2
      if {$kind ne "wire" || $layer ni $htree_keepout_layers} continue
      set tech_layer [htree_tech_layer $layer]
      set half [expr {[$tech_layer getWidth] / 2}]
      set pitch [$tech_layer getPitch]
      for {set track 1} {$track <= $htree_keepout_tracks} {incr track} {
        set far [expr {$track * $pitch}]
        set near [expr {$far - $half}]
        if {$y1 == $y2} {
          set low [expr {min($x1, $x2) + $short}]
          set high [expr {max($x1, $x2) - $short}]
          if {$high - $low < 2 * $short} continue
          odb::dbObstruction_create $block $tech_layer $low [expr {$y1 - $far}] $high [expr {$y1 - $near}]
          odb::dbObstruction_create $block $tech_layer $low [expr {$y1 + $near}] $high [expr {$y1 + $far}]
        } else {
          set low [expr {min($y1, $y2) + $short}]
          set high [expr {max($y1, $y2) - $short}]
          if {$high - $low < 2 * $short} continue
          odb::dbObstruction_create $block $tech_layer [expr {$x1 - $far}] $low [expr {$x1 - $near}] $high
          odb::dbObstruction_create $block $tech_layer [expr {$x1 + $near}] $low [expr {$x1 + $far}] $high
        }
      }
    }
  }
}

# Parasitics of the tree's nets from their drawn wires, written beside the stage's database
# so that later stages can time the tree with them over their own estimates. Other nets
# have no wires yet, and FLOW_PARTIAL_EXTRACTION holds the options that let extraction
# pass over them. The stage's log is then searched for opens on the tree's own nets.
proc htree_extract {file} {
  global platform_dir
  htree_release
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::env(FLOW_PARTIAL_EXTRACTION)
  write_spef -nets [lmap net [htree_nets] {$net getName}] $file
}

# Times the tree's nets on the parasitics of their drawn wires, in a stage that otherwise
# times on estimates. It must follow every estimate, which replaces them. A level without a
# drawn tree has nothing to read.
proc htree_time {} {
  global out
  if {[llength [htree_nets]] == 0} {
    return
  }
  set file $out/4_1_htree.spef
  if {![file exists $file]} {
    error "the tree's wires are drawn but their parasitics $file are missing"
  }
  read_spef $file
}
