# ============================================================================
# views.tcl : abstract, timing view and hand-off files of one corner
# ============================================================================

set block     $env(FLOW_BLOCK)
set build_dir $env(FLOW_BUILD)
set corner    $env(VIEW_CORNER)
source flow/$block/setup.tcl
source flow/lib/corners.tcl
set_thread_count $env(FLOW_THREADS)

set lef_dir   $platform_dir/lef
set lib_dir   $platform_dir/lib/NLDM
set views_dir $build_dir/views
set name      [string tolower $corner]
file mkdir $views_dir

# ---------------------------------------------------------------- views
# The session holds the libraries of its own corner only. With several
# loaded, the timing model takes the slow clock-to-output at every corner.
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour $cell_flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach sram $sram_masters {
    read_lef $lef_dir/$sram.lef
}
foreach file [corner_libraries $corner] {
    read_liberty $file
}
read_db $build_dir/final.odb

# ---------------------------------------------------------------- constraints
# The model would count the driving cell of the constraints into every arc
# from a port, so the views are written from a copy without it. The level
# above brings its own drivers.
set source_sdc [open $func_sdc r]
set view_sdc   [open $views_dir/kakapo_${name}_model.sdc w]
foreach line [split [read $source_sdc] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} { puts $view_sdc $line }
}
close $source_sdc
close $view_sdc

read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $views_dir/kakapo_${name}_model.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name kakapo_$name -cell_name $design_top $views_dir/kakapo_$name.lib

# ---------------------------------------------------------------- hand-off
# The abstract, netlist, parasitics and constraints hold for every corner,
# so the slow session writes them. ASAP7 has one set of RC rules, which
# serves all corners.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/kakapo.lef
    write_verilog $views_dir/kakapo.v
    write_sdc     $views_dir/kakapo.sdc
    file copy -force $build_dir/final.spef $views_dir/kakapo.spef
}

# Clock pin slew of the registers at this corner, against the 60 ps that
# sign-off allows at the typical corner.
report_check_types -max_slew -violators > $views_dir/kakapo_${name}_checks.rpt
set slowest 0.0
foreach pin [all_registers -clock_pins] {
    set slowest [expr {max($slowest, [get_property $pin slew_max_rise])}]
}
set summary [open $views_dir/kakapo_${name}_clock_slew.txt w]
puts $summary [format "%-28s %8.1f ps" clock_pin_slew_max_$name $slowest]
close $summary
