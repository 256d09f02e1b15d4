# deliberate test bug: ens0_valid is moved from the west edge to the east edge of the ECO's final database
set database build/maroon_dpd/8_final.odb
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm ens0_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set bottom [$box yMin]
set top [$box yMax]
odb::dbBPin_destroy $bpin

set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $bottom [$die xMax] $top
$bpin setPlacementStatus FIRM
write_db $database
