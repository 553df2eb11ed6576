source flow/settings/kit.tcl
source flow/settings/emt_top.tcl
set database $::env(CHECK_DATABASE)
if {![file exists $database]} {
  puts "FAIL inputs: missing database $database"
  error "missing database $database"
}
read_db $database
set block [ord::get_db_block]
set failures 0

proc report {ok item detail} {
  global failures top_outline
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item $top_outline: $detail"
  if {!$ok} {
    incr failures
  }
}

proc microns {value} {
  ord::dbu_to_microns $value
}

# DIE
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
report [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] die \
  [format "%.3f x %.3f um, settings %.3f x %.3f um" $width $height $die_width $die_height]

# PARTITIONS: INSIDE, APART, FIXED, TURNED, PINS ON TRACKS
# Each partition pin's centre lies on a track of its layer, so that the top's wires meet it
# in every orientation.
set tracks [dict create]
foreach grid [$block getTrackGrids] {
  set layer [[$grid getTechLayer] getName]
  dict set tracks $layer [list [lsort -integer -unique [$grid getGridX]] [lsort -integer -unique [$grid getGridY]]]
}
proc on_track {layer x y} {
  global tracks
  if {![dict exists $tracks $layer]} {
    return 0
  }
  lassign [dict get $tracks $layer] xs ys
  set direction [[[[ord::get_db] getTech] findLayer $layer] getDirection]
  set values [expr {$direction eq "HORIZONTAL" ? $ys : $xs}]
  set value [expr {$direction eq "HORIZONTAL" ? $y : $x}]
  return [expr {[lsearch -integer -sorted $values $value] >= 0}]
}

set partitions [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set faults {}
set pins 0
foreach inst $partitions {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "$name leaves the die"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  foreach other $partitions {
    if {[$other getId] <= [$inst getId]} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [[$shape getTechLayer] getName]
        set points [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set pin_box [odb::Rect]
        $pin_box init {*}$points
        [$inst getTransform] apply $pin_box
        incr pins
        if {![on_track $layer [$pin_box xCenter] [$pin_box yCenter]]} {
          lappend faults "$name/[[$iterm getMTerm] getName] off the $layer tracks"
        }
      }
    }
  }
}
report [expr {[llength $faults] == 0 && [llength $partitions] == 5}] partitions \
  "[llength $partitions] of 5 inside the die, fixed and apart, $pins pin shapes on the top's tracks; faults: [lrange $faults 0 9]"

set turned {}
dict for {name orientation} $partition_orientations {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend turned "$name missing"
  } elseif {[$inst getOrient] ne $orientation} {
    lappend turned "$name [$inst getOrient], not $orientation"
  }
}
report [expr {[llength $turned] == 0}] orientation "[dict size $partition_orientations] partitions; faults: $turned"

# KEEP-OUTS
# No standard cell within the rows' halo of a partition
set halo [ord::microns_to_dbu $block_halo]
set intruders {}
foreach inst $partitions {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo + 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || [$cell getPlacementStatus] eq "NONE"} continue
    set other [$cell getBBox]
    if {[$other xMin] < $x1 && $x0 < [$other xMax] && [$other yMin] < $y1 && $y0 < [$other yMax]} {
      lappend intruders "[$cell getName] at [$inst getName]"
    }
  }
}
report [expr {[llength $intruders] == 0}] keep-outs "[llength $intruders] cells within $block_halo um of a partition: [lrange $intruders 0 4]"

# CHANNELS
# Two partitions face each other where a line across the gap between their facing edges
# meets no other partition. Where no other partition lies in the gap at all, the gap is a
# plain channel and its width is held to the limit. A gap that another partition only
# partly fills, or one that holds the top's own logic rows, is left out only where the
# settings name the pair with a reason.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set digits [expr {int(ceil(log10($dbu)))}]
set limit [ord::microns_to_dbu $channel_limit]
set excluded [dict create]
foreach {pair reason} $channel_exclusions {
  dict set excluded [lsort $pair] $reason
}
set named {}
set channels 0
set wide {}
set unnamed {}
foreach a $partitions {
  foreach b $partitions {
    if {[$a getId] == [$b getId]} continue
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    # b east of a, or b north of a
    foreach axis {x y} {
      if {$axis eq "x"} {
        set gap_from [$box_a xMax]
        set gap_to [$box_b xMin]
        set low [expr {max([$box_a yMin], [$box_b yMin])}]
        set high [expr {min([$box_a yMax], [$box_b yMax])}]
      } else {
        set gap_from [$box_a yMax]
        set gap_to [$box_b yMin]
        set low [expr {max([$box_a xMin], [$box_b xMin])}]
        set high [expr {min([$box_a xMax], [$box_b xMax])}]
      }
      if {$gap_to < $gap_from || $high <= $low} continue
      # Spans along the facing edges that other partitions cover inside the gap
      set covered {}
      foreach c $partitions {
        if {[$c getId] == [$a getId] || [$c getId] == [$b getId]} continue
        set box_c [$c getBBox]
        if {$axis eq "x"} {
          set inside [expr {[$box_c xMax] > $gap_from && [$box_c xMin] < $gap_to}]
          set span [list [expr {max($low, [$box_c yMin])}] [expr {min($high, [$box_c yMax])}]]
        } else {
          set inside [expr {[$box_c yMax] > $gap_from && [$box_c yMin] < $gap_to}]
          set span [list [expr {max($low, [$box_c xMin])}] [expr {min($high, [$box_c xMax])}]]
        }
        if {$inside && [lindex $span 0] < [lindex $span 1]} {
          lappend covered $span
        }
      }
      set open [expr {$high - $low}]
      set reach $low
      foreach span [lsort -integer -index 0 $covered] {
        lassign $span from to
        if {$to <= $reach} continue
        set open [expr {$open - ($to - max($from, $reach))}]
        set reach $to
      }
      if {$open <= 0} continue
      set pair [lsort [list [$a getName] [$b getName]]]
      set width [expr {$gap_to - $gap_from}]
      set text [format "%s to %s %.${digits}f um" [$a getName] [$b getName] [microns $width]]
      if {[dict exists $excluded $pair]} {
        lappend named $pair
        puts "CHANNEL left out: $text, [dict get $excluded $pair]"
        continue
      }
      if {[llength $covered] > 0} {
        lappend unnamed "$text, partly filled by another partition"
        puts "CHANNEL not plain: $text, partly filled by another partition"
        continue
      }
      incr channels
      puts "CHANNEL $text"
      if {$width > $limit} {
        lappend wide $text
      }
    }
  }
}
set stale {}
foreach pair [dict keys $excluded] {
  if {$pair ni $named} {
    lappend stale $pair
  }
}
report [expr {$channels > 0 && [llength $wide] == 0 && [llength $unnamed] == 0 && [llength $stale] == 0}] channels \
  [format "%d plain channels, limit %s um; over it: %s; gaps not named as left out: %s; exclusions that name no gap: %s" \
    $channels $channel_limit [expr {[llength $wide] ? [join $wide {, }] : "none"}] \
    [expr {[llength $unnamed] ? [join $unnamed {, }] : "none"}] [expr {[llength $stale] ? [join $stale {, }] : "none"}]]

# PINS
# Each signal pin on the edge that the first rule naming it gives, within its span, and the
# clock pin at the centre of the north edge
set lengths [list top [$die dx] bottom [$die dx] left [$die dy] right [$die dy]]
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name (no pin)"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  incr counted
  if {$name eq "clk"} {
    if {[$box yMax] < [$die yMax] || abs([$box xCenter] - [$die dx] / 2) > [ord::microns_to_dbu 0.1]} {
      lappend misplaced "clk at [microns [$box xCenter]] [microns [$box yCenter]]"
    }
    continue
  }
  set rule {}
  foreach {patterns edge from to} $pin_rules {
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
        set rule [list $edge $from $to]
        break
      }
    }
    if {$rule ne {}} break
  }
  if {$rule eq {}} {
    lappend misplaced "$name (no rule)"
    continue
  }
  lassign $rule edge from to
  set on_edge [dict get [list top [expr {[$box yMax] >= [$die yMax]}] bottom [expr {[$box yMin] <= [$die yMin]}] \
    left [expr {[$box xMin] <= [$die xMin]}] right [expr {[$box xMax] >= [$die xMax]}]] $edge]
  set along [expr {$edge in {top bottom} ? [$box xCenter] : [$box yCenter]}]
  set length [dict get $lengths $edge]
  if {!$on_edge || $along < $from * $length || $along > $to * $length} {
    lappend misplaced [format "%s (%s %.3f um)" $name $edge [microns $along]]
  }
}
report [expr {[llength $misplaced] == 0}] pin-sides "$counted signal pins; off their edge or span: [lrange $misplaced 0 9]"

# PIN LAYERS
# The top's pins stand on its own layers, from M4 to its highest, M7.
set low [[[[ord::get_db] getTech] findLayer M4] getRoutingLevel]
set high [[[[ord::get_db] getTech] findLayer $max_routing_layer] getRoutingLevel]
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $low || $level > $high} {
        lappend wrong "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
report [expr {[llength $wrong] == 0}] pin-layers "pins on M4 to $max_routing_layer; faults: [lrange $wrong 0 9]"

if {$failures > 0} {
  error "$failures floorplan checks failed on $database"
}
