# Picture of a stage's DEF

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stage placed
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(LAYOUT_DIR)/$stage.def

# Supply straps hidden, so that the cells show
save_image -resolution 1.0 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/TopMetal1 false} -display_option {Layers/Metal5 false} \
  $::env(LAYOUT_DIR)/$stage.png
