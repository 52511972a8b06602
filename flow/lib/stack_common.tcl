# ============================================================================
# stack_common.tcl : views and scenes of a level built from hard copies
# ============================================================================

source flow/lib/common.tcl

# ---------------------------------------------------------------- copies
read_lef $copy_views/$copy_master.lef

proc copy_liberty {corner} {
    return $::copy_views/${::copy_master}_[string tolower $corner].lib
}
read_liberty [copy_liberty $lib_corner]

# ---------------------------------------------------------------- scenes
proc stack_libraries {corner} {
    set files {}
    foreach flavour $::cell_flavours {
        set vt ${flavour}VT
        lappend files $::lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
                      $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                      $::lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
                      $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                      $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    lappend files $::lib_dir/asap7sc7p5t_${::driver_library}_${corner}_nldm_220122.lib.gz
    lappend files [copy_liberty $corner]
    return $files
}

proc define_stack_scenes {} {
    set slow [stack_libraries SS]
    set fast [stack_libraries FF]
    foreach file $fast {
        if {$file ni $slow} { read_liberty $file }
    }
    define_scene slow -liberty $slow
    define_scene fast -liberty $fast
}

# ---------------------------------------------------------------- reports
proc stack_slack {scene side} {
    return [format %.1f [expr {[sta::worst_slack_scene [sta::find_scene $scene] $side] * 1e12}]]
}

proc stack_cells {} {
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        incr cells
    }
    return $cells
}

proc write_stack_report {name} {
    set path [stage_path $name rpt]
    set report [open $path w]
    foreach scene {slow fast} {
        puts $report [format "%-28s %10s ps" setup_wns_$scene [stack_slack $scene max]]
        puts $report [format "%-28s %10s ps" hold_wns_$scene  [stack_slack $scene min]]
    }
    puts $report [format "%-28s %10d" cells [stack_cells]]
    # The arrival property is the latest over the scenes.
    foreach clock {clk_core clk_ring} {
        set times {}
        foreach copy [get_cells -filter "ref_name == $::copy_master"] {
            lappend times [get_property [get_pins [get_full_name $copy]/$clock] arrival_max_rise]
        }
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts $report [format "%-28s %10.1f ps" ${clock}_latency_max $high]
        puts $report [format "%-28s %10.1f ps" ${clock}_spread [expr {$high - $low}]]
    }
    puts $report [format "%-28s %10s" max_slew_violations [sta::max_slew_violation_count]]
    puts $report [format "%-28s %10s" max_cap_violations  [sta::max_capacitance_violation_count]]
    close $report

    foreach scene {slow fast} {
        report_checks -path_delay max -scenes $scene -group_path_count 10 -format end >> $path
        report_checks -path_delay min -scenes $scene -group_path_count 10 -format end >> $path
    }
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $path
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} >> $path
    report_check_types -max_slew -max_capacitance -max_fanout -violators        >> $path
}
