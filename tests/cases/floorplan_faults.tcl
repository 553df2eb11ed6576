# A placed way with one deliberate fault for each check of the floorplan script.
read_db $::env(FLOW_OUT)/3_3_place.odb
set block [ord::get_db_block]
set first_sram [$block findInst u_sram_p0.u_macro]
set second_sram [$block findInst u_sram_m0.u_macro]

# macro orientation: the first primary turned back to R0
$first_sram setPlacementStatus PLACED
$second_sram setPlacementStatus PLACED
set box [$first_sram getBBox]
set x0 [$box xMin]
set y0 [$box yMin]
$first_sram setOrient R0
lassign [$first_sram getLocation] x y
$first_sram setLocation [expr {$x + $x0 - [[$first_sram getBBox] xMin]}] [expr {$y + $y0 - [[$first_sram getBBox] yMin]}]

# macros: the first mirror moved onto the first primary
$second_sram setLocation [expr {[[$second_sram getBBox] xMin] - 9000}] [[$second_sram getBBox] yMin]

# keep-outs: a flop moved against the first primary
set flop [lindex [lmap inst [$block getInsts] {expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}}] 0]
$flop setLocation [expr {$x0 + 16720 + 100}] [expr {$y0 + 40000}]

# pin sides: a request pin moved to the west edge
set pin [lindex [[$block findBTerm req_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 20000 48 20024

# routing layers: a response pin moved up to M6
set pin [lindex [[$block findBTerm rsp_hit] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set x [$box xMin]
set y [$box yMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer M6] $x $y [expr {$x + 64}] [expr {$y + 32}]

# pin clearance: a response pin moved onto the first M5 supply strap, at the north edge
set strap ""
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5" && $strap eq ""} {
      set strap $wire
    }
  }
}
set die_top [[$block getDieArea] yMax]
set pin [lindex [[$block findBTerm rsp_uncorrectable] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
odb::dbBox_destroy $box
odb::dbBox_create $pin [$strap getTechLayer] [$strap xMin] [expr {$die_top - 84}] [expr {[$strap xMin] + 24}] $die_top

# scan chains: one flop taken off its chain
[$flop findITerm SI] disconnect

# supply: one cell without ground
[$flop findITerm VSS] disconnect

# utilization: about 1,000 um2 of decap cells added in a corner
set decap [[ord::get_db] findMaster DECAPx10_ASAP7_75t_L]
set core [$block getCoreArea]
for {set index 0} {$index < 3000} {incr index} {
  set cell [odb::dbInst_create $block $decap "case_decap_$index"]
  $cell setLocation [$core xMin] [$core yMin]
  $cell setPlacementStatus PLACED
}

write_db $::env(FLOW_OUT)/case_floorplan_faults.odb
