# ============================================================================
# detail_place.tcl : repair, legal placement and placed timing
# ============================================================================

source flow/lib/common.tcl
set_thread_count $env(FLOW_THREADS)
load_stage 3_scan_chains
set_routing_layers -signal $signal_layers

# ---------------------------------------------------------------- repair
# scan_en and test_mode are constant under the functional constraints, but
# scan_en reaches every scan flop and clock gate, so their nets are
# buffered too.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

repair_timing -setup
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- spares
# A block whose settings ask for spare groups gets them once repair and
# legalisation are done, so that every other cell keeps its place. Their
# tie nets are kept from later repairs.
if {[info exists place_spares] && $place_spares} {
    source flow/lib/spares.tcl
    source flow/$block/spares.tcl
    set spares [place_spare_groups]
    foreach net [[ord::get_db_block] getNets] {
        if {[string match "${spare_prefix}_g*_low" [$net getName]]} { $net setDoNotTouch 1 }
    }
    puts "place: [llength $spares] spare cells placed"
}

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
set timing_report [stage_path place_timing rpt]
report_checks -path_delay max -group_path_count 20 -format end      > $timing_report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $timing_report
report_wns                                                          >> $timing_report
report_tns                                                          >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_design_area                                                  >> $timing_report

save_stage 4_place
