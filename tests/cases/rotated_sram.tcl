# Turns one bank SRAM of the placed tile to R90, for the floorplan check to reject.
read_db $::env(TILE_BUILD)/3_3_detail_place.odb
set sram [[ord::get_db_block] findInst {u_bank_side/bank\[1\].u_ram/u_ram}]
$sram setPlacementStatus PLACED
$sram setOrient R90
$sram setPlacementStatus FIRM
write_db $::env(TILE_BUILD)/bad_rotated_sram.odb
