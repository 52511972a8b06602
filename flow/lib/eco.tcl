# ============================================================================
# eco.tcl : timing and limit repair on the routed database
# ============================================================================

source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/reports.tcl
set_thread_count $env(FLOW_THREADS)

set ::clock_tree_built 1
load_stage 7_route
define_slow_fast_scenes
source flow/$block/route.tcl
source flow/$block/eco.tcl
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

set db_block [ord::get_db_block]
set rules    $platform_dir/rcx_patterns.rules

proc extract {} {
    extract_parasitics -for_timing -ext_model_file $::rules
}

# Inputs that meet a cell other than a buffer or an inverter, and outputs
# that such a cell drives.
proc open_ports {} {
    set ports {}
    foreach bterm [$::db_block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        foreach iterm [$net getITerms] {
            if {!$input && ![$iterm isOutputSignal]} continue
            if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
                lappend ports $bterm
                break
            }
        }
    }
    return $ports
}

# Each open port gets a buffer just inside its pin, between the port and
# all that its net reaches. Later repairs would take a lone repeater out.
proc buffer_open_ports {cell} {
    set dbu [$::db_block getDbUnitsPerMicron]
    set die [$::db_block getDieArea]
    foreach bterm [open_ports] {
        set box [$bterm getBBox]
        set x [expr {min(max([$box xCenter], [$die xMin] + 1500), [$die xMax] - 1500) / double($dbu)}]
        set y [expr {min(max([$box yCenter], [$die yMin] + 1500), [$die yMax] - 1500) / double($dbu)}]
        set net [get_nets -of_objects [get_ports [string map {\[ \\[ \] \\]} [$bterm getName]]]]
        set buffer [insert_buffer -buffer_cell $cell -net $net -location [list $x $y] \
                                  -buffer_name port_buffer -net_name port_net]
        set_dont_touch $buffer
        puts "eco: buffer at port [$bterm getName]"
    }
}

proc timing_met {} {
    if {[llength [open_ports]] > 0} { return 0 }
    foreach scene {slow fast} {
        if {[scene_slack $scene max] < 0 || [scene_slack $scene min] < 0} { return 0 }
    }
    return [expr {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
}

# Master and place of every instance, to find what a round changed.
proc cell_state {} {
    set state [dict create]
    foreach inst [$::db_block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $state
}

# The wires of every net on a new, resized or moved cell are removed, so that
# the router lays them again from the updated guides.
proc clear_changed_wires {before} {
    set nets [dict create]
    foreach inst [$::db_block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    return [dict size $nets]
}

# ---------------------------------------------------------------- before
extract
write_stage_report eco_before
puts "eco: [llength [open_ports]] ports without a buffer"

# ---------------------------------------------------------------- rounds
# The block's own edits, if it has any, go into the first round.
set edits [llength [info procs block_edits]]
for {set round 1} {$round <= $eco_rounds && ($edits || ![timing_met])} {incr round} {
    set before [cell_state]
    global_route -start_incremental
    buffer_open_ports $port_buffer_cell
    if {$edits} {
        block_edits
        set edits 0
    }
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold  -hold_margin  $eco_hold_margin
    detailed_placement
    set cleared [clear_changed_wires $before]
    global_route -end_incremental
    puts "eco round $round: wires of $cleared nets laid again"

    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
                   -output_drc [stage_path eco_drc rpt] -verbose 1
    extract
}

# ---------------------------------------------------------------- after
check_antennas -report_file [stage_path eco_antennas rpt]
write_stage_report eco_timing
save_stage 8_eco
