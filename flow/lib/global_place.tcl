# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source flow/lib/common.tcl
set_thread_count $env(FLOW_THREADS)
load_stage 1_floorplan
set_routing_layers -signal $signal_layers

global_placement -timing_driven -density $place_density

save_stage 2_global_place
