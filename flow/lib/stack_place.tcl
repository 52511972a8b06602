# ============================================================================
# stack_place.tcl : port buffers and shared-net spines of a stack
# ============================================================================

source flow/lib/stack_common.tcl
source flow/lib/stack_spine.tcl
set_thread_count $env(FLOW_THREADS)
load_stage 1_floorplan
set_routing_layers -signal $signal_layers
define_stack_scenes

source flow/$block/buffers.tcl
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_stack_report place_timing

save_stage 2_place
