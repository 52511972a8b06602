# ============================================================================
# picture.tcl : layout picture of a routed DEF
# ============================================================================

set platform_dir $env(PLATFORM_DIR)
set lef_dir      $platform_dir/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
    read_lef $lef_dir/$sram.lef
}
read_def $env(PICTURE_DEF)

# The rails, the M7 straps and the vias are left out, so that the
# signal routing on M2 to M6 and the macros show.
set options {}
foreach layer {M1 M7 V1 V2 V3 V4 V5 V6 V7} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$options $env(PICTURE_FILE)
