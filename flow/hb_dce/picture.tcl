source flow/hb_dce/load.tcl
open_stage 3_5_detail_place

# The picture is drawn by KLayout from a DEF with LEF views.
write_def $build/picture/hb_dce_placed.def
