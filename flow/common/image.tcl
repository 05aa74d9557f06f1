# Picture of the block at a stage (IMAGE_STAGE, placed by default), drawn by klayout from a DEF
source $::env(SCRIPTS_DIR)/load.tcl
set stage 3_place
if {[info exists ::env(IMAGE_STAGE)] && $::env(IMAGE_STAGE) ne ""} {
    set stage $::env(IMAGE_STAGE)
}
load_design $stage.odb $stage.sdc

set def $::env(RESULTS_DIR)/${stage}_image.def
write_def $def
set label [dict get {3_place placed 4_cts clock 6_final routed} $stage]
set image [file normalize $::env(NEMAN_ROOT)/runs/$::env(DESIGN_NAME)_$label.png]
exec klayout -zz -r $::env(FLOW_COMMON)/image.py \
    -rd def=$def \
    -rd lefs=[join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] " "] \
    -rd lyp=$::env(PLATFORM_DIR)/sg13g2.lyp \
    -rd out=$image
utl::info FLW 970 "picture in $image"
