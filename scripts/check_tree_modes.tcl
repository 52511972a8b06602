# ============================================================================
# check_tree_modes.tcl : tree timing in both modes before routing
# ============================================================================

source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/reports.tcl
set_thread_count $env(FLOW_THREADS)

set failures 0
proc verdict {name ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} { incr ::failures }
}

set stage [expr {[info exists env(CHECK_STAGE)] ? $env(CHECK_STAGE) : "5_clock_tree"}]
if {![file readable [stage_path $stage odb]]} {
    puts "FAIL tree modes: no database [stage_path $stage odb]"
    exit 1
}
read_db [stage_path $stage odb]
source $::platform_dir/setRC.tcl

# ---------------------------------------------------------------- mode
# The stitched chains shift in shift, so that mode's hold is read at the
# tree as well as func's, with the placement's parasitics.
set mode $env(CHECK_MODE)
set ::clock_tree_built 1
read_sdc [string map [list _func.sdc _${mode}.sdc] $func_sdc]
set_propagated_clock [all_clocks]
define_slow_fast_scenes
estimate_parasitics -placement

foreach scene {slow fast} {
    set setup [scene_slack $scene max]
    set hold  [scene_slack $scene min]
    verdict "$stage $mode $scene setup" [expr {$setup >= 0}] "$setup ps"
    verdict "$stage $mode $scene hold"  [expr {$hold >= 0}]  "$hold ps"
}
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

foreach clock {clk_core clk_ring} {
    dict for {scene figures} [clock_figures $clock] {
        lassign $figures low high mean
        set spread [expr {$high - $low}]
        verdict "$stage $mode $scene $clock insertion" [expr {$high <= 350}] [format "%.1f ps at most, limit 350 ps" $high]
        verdict "$stage $mode $scene $clock skew" [expr {$spread <= 80}] [format "%.1f ps, limit 80 ps" $spread]
    }
}

exit [expr {$failures ? 1 : 0}]
