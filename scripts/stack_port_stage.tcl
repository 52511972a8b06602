# ============================================================================
# stack_port_stage.tcl : delay from each stack port to its copy pin
# ============================================================================
# Prints, for each port group, the slowest stage between a port and the copy
# pin behind it (port buffer and wires, late derate, slow corner), from which
# the stack's port budgets are derived. The arrival at an input port already
# holds the driving cell, which the copy's own budget counts as well.

source flow/lib/stack_common.tcl
set_thread_count $env(FLOW_THREADS)
set ::clock_tree_built 1
read_db $build_dir/final.odb
define_stack_scenes
read_spef $build_dir/final.spef
read_sdc constraints/kakapo_stack_func.sdc
set_propagated_clock [all_clocks]

proc arrival {pin} { return [get_property $pin arrival_max_rise] }

proc slowest_stage {label patterns direction} {
    set slowest -1
    set which ""
    foreach port [get_ports $patterns] {
        set net [get_nets -of_objects $port]
        if {$direction eq "input"} {
            set buffer [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"]]
            set output [get_pins -of_objects $buffer -filter "direction == output"]
            set copy_pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
            set stage [expr {[arrival $copy_pin] - [arrival $port]}]
        } else {
            set buffer [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
            set input [get_pins -of_objects $buffer -filter "direction == input"]
            set copy_pin [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
            set stage [expr {[arrival $port] - [arrival $copy_pin]}]
        }
        if {[llength $copy_pin] != 1 || [get_property $buffer is_buffer] != 1} {
            error "port stage: [get_full_name $port] has no single buffer before its copy pin"
        }
        if {$stage > $slowest} {
            set slowest $stage
            set which "[get_full_name $port] to [get_full_name $copy_pin]"
        }
    }
    if {$slowest < 0} { error "port stage: no port in group $label" }
    puts [format "stage %-16s %-6s %6.1f ps  %s" $label $direction $slowest $which]
}

slowest_stage channel_in  {ch*_data* ch*_valid}                 input
slowest_stage channel_out {ch*_ready}                           output
slowest_stage decoded_in  {dec*_ready}                          input
slowest_stage decoded_out {dec*_data* dec*_last dec*_valid}     output
slowest_stage ring_in     {ring_in_*}                           input
slowest_stage ring_out    {ring_out_*}                          output
slowest_stage scan_in     {scan_in*}                            input
slowest_stage scan_out    {scan_out*}                           output
