# Moves u_tile1 of the placed block 0.864 um east, for the floorplan check to reject.
read_db $::env(TOP_BUILD)/3_5_detail_place.odb
set tile [[ord::get_db_block] findInst u_tile1]
set box [$tile getBBox]
$tile setPlacementStatus PLACED
$tile setLocation [expr {[$box xMin] + [ord::microns_to_dbu 0.864]}] [$box yMin]
$tile setPlacementStatus FIRM
write_db $::env(TOP_BUILD)/bad_wide_channel.odb
