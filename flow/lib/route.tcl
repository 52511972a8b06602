# ============================================================================
# route.tcl : global route, repair, detailed route and antennas
# ============================================================================

source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/reports.tcl
set_thread_count $env(FLOW_THREADS)

set ::clock_tree_built 1
load_stage 5_clock_tree
define_slow_fast_scenes
source flow/$block/route.tcl
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# ---------------------------------------------------------------- global route
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file [stage_path global_route_congestion rpt] -verbose
estimate_parasitics -global_routing
write_stage_report global_route_before_repair

# ---------------------------------------------------------------- repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold  -hold_margin  $route_hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
write_stage_report global_route_timing
save_stage 6_global_route

# Detailed routing is the long step, and a placement that still misses
# setup here only gets worse in it.
set setup_slack [scene_slack slow max]
if {$setup_slack < $route_setup_floor} {
    error "route: setup slack $setup_slack ps at global route is under $route_setup_floor ps"
}

# ---------------------------------------------------------------- detailed route
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
               -output_drc [stage_path route_drc rpt] -verbose 1
check_antennas -report_file [stage_path route_antennas rpt]

save_stage 7_route
