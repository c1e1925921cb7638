source flow/hb_tile/load.tcl
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_3_detail_place"}]
read_db $build/$stage.odb

# The picture is drawn by KLayout from a DEF with LEF views.
file mkdir $build/picture
write_def $build/picture/hb_tile_$stage.def
