# ============================================================================
# stack_floorplan.tcl : floorplan stage of a level of hard copies
# ============================================================================

source flow/lib/stack_common.tcl
set_thread_count $env(FLOW_THREADS)

read_verilog $build_dir/synth.v
link_design $design_top
read_sdc $func_sdc
set_dont_use $dont_use_cells

source flow/$block/floorplan.tcl
set_routing_layers -signal $signal_layers
source flow/$block/pdn.tcl

save_stage 1_floorplan
