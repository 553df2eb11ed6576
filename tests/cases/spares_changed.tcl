# deliberate test bug: a spare flip-flop moved by two sites and made PLACED, a spare inverter resized and a spare NAND removed, as a repair that ignored them would
read_db $::env(CASE_DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]

proc first_spare {block pattern} {
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match $pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no spare of $pattern"
}

set flop [first_spare $block SDF*]
lassign [$flop getLocation] x y
$flop setPlacementStatus PLACED
$flop setLocation [expr {$x + 2 * [[[lindex [$block getRows] 0] getSite] getWidth]}] $y

set inverter [first_spare $block INVx1*]
$inverter setDoNotTouch 0
$inverter swapMaster [$db findMaster INVx2_ASAP7_75t_L]

set nand [first_spare $block NAND2*]
set removed [$nand getName]
$nand setDoNotTouch 0
[[$nand findITerm A] getNet] setDoNotTouch 0
odb::dbInst_destroy $nand

puts "CASE moved [$flop getName], resized [$inverter getName], removed $removed"
write_db $::env(CASE_OUTPUT)
