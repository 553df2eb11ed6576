# deliberate test bug: the most folded way branch loses its fold, its fold buffer moved beside its tap driver
read_db $::env(CASE_DATABASE)
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The way branch whose wire runs farthest beyond the straight way from its branch buffer
# to its tap driver folds the most.
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set longest 0
foreach inst [$block getInsts] {
  if {![regexp {^clock_htree_(way[0-9]+)_fold$} [$inst getName] -> branch]} continue
  set start [centre [$block findInst clock_htree_${branch}_branch]]
  set drive [$block findInst clock_htree_${branch}_drive]
  set end [centre $drive]
  set excess [expr {[distance $start [centre $inst]] + [distance [centre $inst] $end] - [distance $start $end]}]
  if {$excess > $longest} {
    set longest $excess
    set fold $inst
    set target $drive
  }
}

lassign [$target getLocation] x y
$fold setPlacementStatus PLACED
$fold setLocation $x [expr {$y + [[$target getMaster] getHeight]}]
puts [format "CASE %s moved beside %s, %.1f um of fold taken out" [$fold getName] [$target getName] [ord::dbu_to_microns $longest]]
write_db $::env(CASE_OUTPUT)
