# ============================================================================
# clock_tree.tcl : clock trees and timing repair behind them
# ============================================================================

source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/reports.tcl
set_thread_count $env(FLOW_THREADS)
load_stage 4_place
set_routing_layers -signal $signal_layers

source flow/$block/clock.tcl

# Port budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
define_slow_fast_scenes
estimate_parasitics -placement

# ---------------------------------------------------------------- repair
repair_design
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold  -hold_margin  $tree_hold_margin
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_cts -out_file [stage_path clock_tree_cts rpt]
write_stage_report clock_tree_timing

save_stage 5_clock_tree
