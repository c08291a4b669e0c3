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

# Placed cells and the macros with their names, without wires, fill or grid
save_image -resolution 2.5 \
    -display_option {Layers/* false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Nets/* false} \
    -display_option {Tracks/* false} \
    -display_option {Misc/Instances/Names true} \
    -display_option {Misc/Instances/Pins false} \
    $::env(PICTURE_PNG)
