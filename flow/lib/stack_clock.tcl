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

# No repair runs here. The port budgets count from each copy's clock pin
# plus the block's mean arrival behind it, so the spine's latency falls on
# neither side of them, and the port buffers of the placement stage already
# drive every copy pin and port.

estimate_parasitics -placement
write_stack_report clock_timing

save_stage 3_clock
