# ============================================================================
# clock_tree.tcl : clock trees and timing repair behind them
# ============================================================================

source flow/lib/common.tcl
set_thread_count $env(FLOW_THREADS)
load_stage 4_place
set_routing_layers -signal $signal_layers

source flow/$block/clock.tcl

# Port budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup
repair_timing -hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set timing_report [stage_path clock_tree_timing rpt]
report_clock_skew                                                   > $timing_report
report_checks -path_delay max -group_path_count 20 -format end      >> $timing_report
report_checks -path_delay min -group_path_count 20 -format end      >> $timing_report
report_wns                                                          >> $timing_report
report_tns                                                          >> $timing_report
report_worst_slack -min                                             >> $timing_report

save_stage 5_clock_tree
