source flow/settings/spares.tcl
set block [ord::get_db_block]
set db [ord::get_db]

proc centre {inst} {
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}

# The instance nearest the centre of a set
proc nearest_to_centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [centre $inst] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set x [expr {$x / [llength $insts]}]
  set y [expr {$y / [llength $insts]}]
  set best {}
  set best_distance inf
  foreach inst $insts {
    lassign [centre $inst] ix iy
    set gap [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  return $best
}

proc by_name {pattern} {
  global block
  lmap inst [$block getInsts] {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}
}

# Logic on the output nets of the named registers
proc readers {pattern} {
  set found [dict create]
  foreach inst [by_name $pattern] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set reader [$load getInst]
        if {[$load isInputSignal] && ![[$reader getMaster] isSequential] && ![[$reader getMaster] isBlock]} {
          dict set found [$reader getName] $reader
        }
      }
    }
  }
  dict values $found
}

# Anchor of a group: its point in DBU and what it was found beside
proc anchor {rule} {
  global block
  lassign $rule kind
  switch $kind {
    cells {
      set insts [by_name [lindex $rule 1]]
    }
    readers {
      set insts [readers [lindex $rule 1]]
    }
    band {
      lassign $rule kind pattern band bands
      set insts [lsort -integer -index 1 [lmap inst [by_name $pattern] {list $inst [lindex [centre $inst] 1]}]]
      set size [expr {int(ceil(double([llength $insts]) / $bands))}]
      set insts [lmap entry [lrange $insts [expr {$band * $size}] [expr {($band + 1) * $size - 1}]] {lindex $entry 0}]
    }
    grid {
      lassign $rule kind column row columns rows
      set core [$block getCoreArea]
      set x [expr {int([$core xMin] + ($column + 0.5) * [$core dx] / $columns)}]
      set y [expr {int([$core yMin] + ($row + 0.5) * [$core dy] / $rows)}]
      return [list $x $y "core grid point $column,$row"]
    }
    default {
      error "unknown spare anchor $rule"
    }
  }
  if {[llength $insts] == 0} {
    error "spare anchor '$rule' finds nothing"
  }
  set inst [nearest_to_centre $insts]
  return [concat [centre $inst] [list "[$inst getName] of [llength $insts]"]]
}

# GROUPS
# Each group is laid out in a row from its anchor and then legalized with the rest of the
# placement. Inputs go to the group's tie cell, outputs stay open, and the flip-flop takes
# the ungated clock, so that the tree builder clocks it with its neighbours.
set mix $spare_cells
if {[dict exists $spare_extra_cells $level]} {
  lappend mix {*}[dict get $spare_extra_cells $level]
}
set clock_net [[$block findBTerm $spare_clock_port] getNet]
set spares {}
set logic_spares {}
set tie_nets {}
set anchors [dict create]
dict for {group rule} [dict get $spare_groups $level] {
  lassign [anchor $rule] x y found
  dict set anchors $group [list $x $y $found]
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${spare_prefix}${group}_tie]
  set tie_net [odb::dbNet_create $block ${spare_prefix}${group}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  set cells [list $tie]
  set index 0
  foreach {name count} $mix {
    set master [$db findMaster $name]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master ${spare_prefix}${group}_$index]
      incr index
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$master isSequential] && $pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
    }
  }

  set place_x $x
  foreach inst $cells {
    $inst setLocation $place_x $y
    $inst setPlacementStatus PLACED
    set place_x [expr {$place_x + [[$inst getMaster] getWidth]}]
    lappend spares $inst
    if {![[$inst getMaster] isSequential]} {
      lappend logic_spares [$inst getName]
    }
  }
  lappend tie_nets [$tie_net getName]
}

# LEGAL AND FIRM
# Repairs must neither move nor resize a spare. The flip-flops are not dont_touch, because
# the tree builder refuses to connect a clock pin of a dont_touch instance (ODB-0370); being
# FIRM, they keep their places.
detailed_placement
foreach inst $spares {
  $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells $logic_spares]
set_dont_touch [get_nets $tie_nets]

# REPORT AND LIST
# The list is what the spare check compares the final database with.
set area 0.0
set list [open $out/3_3_place.spares w]
foreach inst $spares {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  lassign [$inst getLocation] x y
  puts $list [format "%s %s %d %d %s" [$inst getName] [$master getName] $x $y [$inst getOrient]]
}
close $list
dict for {group anchor} $anchors {
  lassign $anchor x y found
  set distance 0
  foreach inst $spares {
    if {[string match ${spare_prefix}${group}_* [$inst getName]]} {
      lassign [centre $inst] cx cy
      set distance [expr {max($distance, abs($cx - $x) + abs($cy - $y))}]
    }
  }
  puts [format "SPARES %s: at %.1f %.1f um beside %s, cells within %.1f um" $group \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $found [ord::dbu_to_microns $distance]]
}
puts [format "SPARES %d groups, %d cells, %.2f um2" [dict size $anchors] [llength $spares] $area]
