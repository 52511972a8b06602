# ============================================================================
# stack_clock.tcl : clock spines of a stack
# ============================================================================

source flow/lib/stack_common.tcl
source flow/lib/stack_spine.tcl
set_thread_count $env(FLOW_THREADS)
load_stage 2_place
set_routing_layers -signal $signal_layers
define_stack_scenes
source flow/$block/route.tcl

source flow/$block/clock.tcl
detailed_placement
check_placement -verbose

# Port budgets count from the mean clock arrival, which exists only once
# the spines stand, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# No repair runs here. The port budgets count from the ideal clock, because
# a stack has no register of its own to measure, so the spine's whole
# latency falls on the hold of every copy input. Padding those would take
# thousands of buffers against the 100-cell limit, and repair_design buffers
# the copies' own outputs into the ports, about a hundred more.

estimate_parasitics -placement
write_stack_report clock_timing

save_stage 3_clock
