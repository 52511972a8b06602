# ============================================================================
# common.tcl : libraries and settings shared by every stage
# ============================================================================

set block     $env(FLOW_BLOCK)
set build_dir $env(FLOW_BUILD)
source flow/$block/setup.tcl

# ---------------------------------------------------------------- views
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour $cell_flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach sram $sram_masters {
    read_lef $lef_dir/$sram.lef
}

foreach flavour $cell_flavours {
    set vt ${flavour}VT
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${lib_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${lib_corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${lib_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${lib_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
}
read_liberty $lib_dir/asap7sc7p5t_${driver_library}_${lib_corner}_nldm_220122.lib.gz
foreach sram $sram_masters {
    read_liberty $lib_dir/$sram.lib
}

# ---------------------------------------------------------------- stage files
proc stage_path {name suffix} {
    return $::build_dir/$name.$suffix
}

proc save_stage {name} {
    write_db  [stage_path $name odb]
    write_def [stage_path $name def]
}

proc load_stage {name} {
    read_db [stage_path $name odb]
    read_sdc $::func_sdc
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
}
