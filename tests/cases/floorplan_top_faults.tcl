# A placed top with one deliberate fault for each check of the top's floorplan script.
read_db $::env(CASE_DATABASE)
set block [ord::get_db_block]

# orientation: W1 turned to R0 in its place
set way [$block findInst u_way1]
$way setPlacementStatus PLACED
set box [$way getBBox]
set x0 [$box xMin]
set y0 [$box yMin]
$way setOrient [expr {[$way getOrient] eq "R0" ? "MX" : "R0"}]
lassign [$way getLocation] x y
$way setLocation [expr {$x + $x0 - [[$way getBBox] xMin]}] [expr {$y + $y0 - [[$way getBBox] yMin]}]
$way setPlacementStatus FIRM

# channels: W0 moved three track pitches west, away from W1
set way [$block findInst u_way0]
$way setPlacementStatus PLACED
lassign [$way getLocation] x y
$way setLocation [expr {$x - 3 * [ord::microns_to_dbu 0.048]}] $y
$way setPlacementStatus FIRM

# partitions: the repair partition moved 6 nm north, off the tracks of its west-edge pins
set repair [$block findInst u_repair]
$repair setPlacementStatus PLACED
lassign [$repair getLocation] x y
$repair setLocation $x [expr {$y + 6}]
$repair setPlacementStatus FIRM

# keep-outs: a flop moved against the repair partition's south edge
set flop [lindex [lmap inst [$block getInsts] {expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}}] 0]
set box [$repair getBBox]
$flop setLocation [expr {[$box xMin] + 2000}] [expr {[$box yMin] - 400}]

# pin sides: a lookup pin moved to the south edge, under its place on the north edge
set pin [lindex [[$block findBTerm lkp_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set dx [$box dx]
set dy [$box dy]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x 0 [expr {$x + $dx}] $dy

# pin layers: a result pin moved up to M8
set pin [lindex [[$block findBTerm res_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set x [$box xMin]
set y [$box yMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer M8] $x $y [expr {$x + 80}] [expr {$y + 80}]

write_db $::env(CASE_OUTPUT)
