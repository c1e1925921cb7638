source flow/hb_tile/load.tcl
read_db $build/3_3_detail_place.odb

# The picture is drawn by KLayout from a DEF with LEF views.
file mkdir $build/picture
write_def $build/picture/hb_tile_placed.def
