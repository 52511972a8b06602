# ============================================================================
# reports.tcl : stage summary of timing, clocks, cells and limits
# ============================================================================

proc scene_slack {scene side} {
    set slack [sta::worst_slack_scene [sta::find_scene $scene] $side]
    return [format %.1f [expr {$slack * 1e12}]]
}

proc scene_tns {scene side} {
    set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
    return [format %.1f [expr {$tns * 1e12}]]
}

# Cells of the design without fillers and taps, and the share of them that
# is SLVT.
proc cell_figures {} {
    set cells 0
    set slvt  0
    set area  0.0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return [list $cells $slvt $area]
}

# Register clock latencies by scene, midway between early and late as the
# port budgets take them; SRAMs and clock gates are left out.
proc clock_figures {clock} {
    set figures {}
    dict for {scene pins} [::clock_arrival::sinks $clock] {
        set times {}
        dict for {pin time} $pins {
            if {[get_property [$pin instance] ref_name] ni $::sram_masters} { lappend times $time }
        }
        set low   [tcl::mathfunc::min {*}$times]
        set high  [tcl::mathfunc::max {*}$times]
        set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set figures $scene [list $low $high $mean]
    }
    return $figures
}

proc write_stage_report {name} {
    set path [stage_path $name rpt]
    set scenes [lmap scene [sta::scenes] { $scene name }]

    # ------------------------------------------------------------ summary
    set report [open $path w]
    foreach scene $scenes {
        puts $report [format "%-24s %10s ps" "setup_wns_$scene" [scene_slack $scene max]]
        puts $report [format "%-24s %10s ps" "setup_tns_$scene" [scene_tns $scene max]]
        puts $report [format "%-24s %10s ps" "hold_wns_$scene"  [scene_slack $scene min]]
        puts $report [format "%-24s %10s ps" "hold_tns_$scene"  [scene_tns $scene min]]
    }
    lassign [cell_figures] cells slvt area
    set core [[ord::get_db_block] getCoreArea]
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    puts $report [format "%-24s %10d"      cells        $cells]
    puts $report [format "%-24s %10.1f um2" cell_area   $area]
    puts $report [format "%-24s %10.1f %%"  slvt_share  [expr {100.0 * $slvt / $cells}]]
    foreach clock {clk_core clk_ring} {
        dict for {scene figures} [clock_figures $clock] {
            lassign $figures low high mean
            puts $report [format "%-24s %10.1f ps" "${clock}_latency_max_$scene" $high]
            puts $report [format "%-24s %10.1f ps" "${clock}_latency_mean_$scene" $mean]
            puts $report [format "%-24s %10.1f ps" "${clock}_spread_$scene" [expr {$high - $low}]]
        }
    }
    puts $report [format "%-24s %10s"      max_slew_violations [sta::max_slew_violation_count]]
    puts $report [format "%-24s %10s"      max_cap_violations  [sta::max_capacitance_violation_count]]
    puts $report [format "%-24s %10s"      max_fanout_violations [sta::max_fanout_violation_count]]
    close $report

    # ------------------------------------------------------------ details
    foreach scene $scenes {
        foreach clock {clk_core clk_ring} {
            report_clock_latency -clocks $clock -scenes $scene >> $path
            report_clock_skew    -clocks $clock -scenes $scene >> $path
        }
    }
    report_design_area                                                        >> $path
    foreach scene $scenes {
        report_checks -path_delay max -scenes $scene -group_path_count 10 -format end >> $path
        report_checks -path_delay min -scenes $scene -group_path_count 10 -format end >> $path
    }
    report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout}   >> $path
    report_checks -path_delay min -group_path_count 2                             >> $path
    report_check_types -max_slew -max_capacitance -max_fanout -violators          >> $path
}
