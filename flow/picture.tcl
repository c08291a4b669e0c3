# ============================================================================
# picture.tcl : PNG of a layout stage, drawn by OpenROAD
# ============================================================================

source flow/settings.tcl

set kit     $::env(PDK_ROOT)/ihp-sg13g2
set stdcell $kit/libs.ref/sg13g2_stdcell
set sram    $kit/libs.ref/sg13g2_sram

read_lef $stdcell/lef/sg13g2_tech.lef
read_lef $stdcell/lef/sg13g2_stdcell.lef
read_lef $sram/lef/$cache_macro.lef
read_lef $sram/lef/$buffer_macro.lef
read_def $::env(PICTURE_DEF)

save_image -resolution 1.2 -display_option {Layers/* false} -display_option {Layers/TopMetal1 true} -display_option {Layers/Metal5 true} $::env(PICTURE_PNG)
