# ============================================================================
# synth.tcl : kakapo synthesis script for gatesyn
# ============================================================================
# Arguments: output folder, thread count, SDC file, then the RTL files.

lassign $argv out_dir threads sdc_file
set rtl_files [lrange $argv 3 end]
set lib_dir   $env(PLATFORM_DIR)/lib/NLDM
set lef_dir   $env(PLATFORM_DIR)/lef

set_thread_count $threads

# ---------------------------------------------------------------- libraries
# The LVT library comes first because it sets the units (ps, fF). The SRAM
# views are in ns and pF and must come last.
foreach flavour {LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour]
    }
}

# The RVT buffer is only the port driver named in the constraints.
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

foreach sram {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
    read_liberty $lib_dir/$sram.lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach sram {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
    read_lef $lef_dir/$sram.lef
}

# ---------------------------------------------------------------- cells
# DFFHQx4 and DFFLQx4 have no scan twin, and the asynchronous flop has none
# either, so the layout flow could not swap them. Scan flops and clock gates
# come only from the scan swap and the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* *_ASAP7_75t_R}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# ---------------------------------------------------------------- registers
# Registers keep their RTL names and polarity so that the equivalence and
# RTL checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------- design
# The reset bypass is instantiated from kit cells, which must stay as they
# are so that case analysis on test_mode cuts the raw reset pin.
set_keep_hierarchy -ports reset_sync

read_rtl -top kakapo {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# The reset forces every clock gate open, so the RTL gates must stay even
# where synthesis could prove one always enabled.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch [get_cells -hierarchical u_bypass_*]

synthesize -stages $out_dir/synth_stages

# ---------------------------------------------------------------- reports
report_results      > $out_dir/synth_results.txt
report_cell_usage   > $out_dir/synth_cells.txt
report_design_area  > $out_dir/synth_area.txt
report_estimate     > $out_dir/synth_estimate.txt
report_memories     > $out_dir/synth_memories.txt
report_check_types  > $out_dir/synth_checks.txt

write_netlist $out_dir/synth.v
