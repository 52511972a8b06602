# ============================================================================
# check_power_window.tcl : standard-cell power over one simulated window
# ============================================================================

set block     $env(FLOW_BLOCK)
set build_dir $env(FLOW_BUILD)
set activity  $env(POWER_ACTIVITY)
set window    $env(POWER_WINDOW)
set figures   $env(POWER_FIGURES)
source flow/$block/setup.tcl
source flow/lib/corners.tcl
set_thread_count $env(FLOW_THREADS)

set failures 0
proc verdict {name ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} { incr ::failures }
}

# ---------------------------------------------------------------- design
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour $cell_flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach sram $sram_masters {
    read_lef $lef_dir/$sram.lef
}
foreach file [corner_libraries TT] {
    read_liberty $file
}
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- activity
# A VCD is read over the window in picoseconds, the dump's time step. A
# SAIF already covers exactly the time it was written for.
set scope kakapo_tb/dut
if {[file extension $activity] eq ".vcd"} {
    lassign [split $env(POWER_SPAN_NS) :] begin_ns end_ns
    read_vcd -scope $scope -begin_time [expr {round($begin_ns * 1000)}] \
        -end_time [expr {round($end_ns * 1000)}] $activity
    set span "$begin_ns to $end_ns ns"
} else {
    read_saif -scope $scope $activity
    set span "the whole run"
}

sta::with_output_to_variable annotation { report_activity_annotation }
set annotated 0
set missing   -1
foreach line [split $annotation \n] {
    if {[regexp {^(vcd|saif)\s+(\d+)} $line -> kind count]} { set annotated $count }
    if {[regexp {^unannotated\s+(\d+)} $line -> count]} { set missing $count }
}
set total [expr {$annotated + $missing}]
verdict "$window activity" [expr {$missing >= 0 && $total > 0 && $annotated >= 0.95 * $total}] \
    "$annotated of $total pins annotated from [file tail $activity], $span"

# ---------------------------------------------------------------- power
# Standard-cell power is the total without the SRAM macros and pads.
sta::with_output_to_variable text { report_power -digits 6 -format json }
set groups [dict create]
set group ""
foreach line [split $text \n] {
    if {[regexp {^\s*"(\w+)": \{} $line -> name]} { set group $name }
    if {[regexp {^\s*"total": ([-0-9.eE+]+)} $line -> value]} { dict set groups $group $value }
}
foreach name {Total Macro Pad Sequential Combinational Clock} {
    if {![dict exists $groups $name]} {
        verdict "$window power" 0 "group $name missing from the power report"
        exit 1
    }
}
set cells_mw [expr {1e3 * ([dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad])}]

set handle [open $figures w]
puts $handle [format "%-24s %.6f" standard_cell_mw $cells_mw]
foreach name {Sequential Combinational Clock Macro} {
    puts $handle [format "%-24s %.6f" [string tolower $name]_mw [expr {1e3 * [dict get $groups $name]}]]
}
close $handle
verdict "$window power" [expr {$cells_mw > 0}] [format "standard cells %.3f mW at TT, macros %.3f mW left out" \
    $cells_mw [expr {1e3 * [dict get $groups Macro]}]]

exit [expr {$failures ? 1 : 0}]
