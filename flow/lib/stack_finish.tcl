# ============================================================================
# stack_finish.tcl : fill, final checks and hand-off files of a stack
# ============================================================================

source flow/lib/stack_common.tcl
set_thread_count $env(FLOW_THREADS)

set ::clock_tree_built 1
load_stage 4_route
define_stack_scenes
source flow/$block/route.tcl
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- fill
# Decap cells fill the wide gaps and plain fillers the rest, in the
# threshold voltage of their neighbours.
set fill_cells {}
foreach flavour $cell_flavours {
    foreach size {x10 x6 x4 x2 x1} {
        lappend fill_cells DECAP${size}_ASAP7_75t_$flavour
    }
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# ---------------------------------------------------------------- checks
check_placement -verbose
check_wiring
detailed_route -check_only -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
               -output_drc [stage_path final_drc rpt]
check_antennas -report_file [stage_path final_antennas rpt]

# ---------------------------------------------------------------- hand-off
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db      [stage_path final odb]
write_def     [stage_path final def]
write_verilog [stage_path final v]
write_sdc     [stage_path final sdc]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [stage_path final spef]
read_spef  [stage_path final spef]
write_stack_report final_timing
