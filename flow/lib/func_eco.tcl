# ============================================================================
# func_eco.tcl : functional ECO on the routed base layout
# ============================================================================

source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/reports.tcl
set_thread_count $env(FLOW_THREADS)

set ::clock_tree_built 1
read_db $env(ECO_BASE_DB)
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
define_slow_fast_scenes
source flow/$block/route.tcl
source flow/$block/func_eco.tcl
source flow/lib/spares.tcl
source flow/$block/spares.tcl
source $env(ECO_CONE)
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

set db_block [ord::get_db_block]
set db       [ord::get_db]
set rules    $platform_dir/rcx_patterns.rules

# Names of the base layout keep brackets escaped.
proc find_inst {name} {
    set inst [$::db_block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::db_block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} { error "eco: no instance $name in the base layout" }
    return $inst
}

proc pin_net {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: no pin $pin on $name" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "eco: pin $name/$pin is not connected" }
    return $net
}

# An input port reaches the logic through its port buffer.
proc port_net {name} {
    set bterm [$::db_block findBTerm $name]
    if {$bterm eq "NULL"} { error "eco: no port $name" }
    set net [$bterm getNet]
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} break
        set net [[$inst findITerm Y] getNet]
    }
    return $net
}

# ---------------------------------------------------------------- before
remove_fillers
extract_parasitics -for_timing -ext_model_file $rules
write_stage_report func_eco_before

set base_state [dict create]
foreach inst [$db_block getInsts] {
    dict set base_state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# ---------------------------------------------------------------- cone
# The cone's boundary nets are the base layout's nets of the same
# registers, ports and kept modules. Its own gates and nets are new.
set cone_nets [dict create]
foreach entry $eco_cone_inputs {
    lassign $entry net kind name pin
    if {$kind eq "port"} {
        dict set cone_nets $net [port_net $name]
    } else {
        dict set cone_nets $net [pin_net $name $pin]
    }
}

set new_insts {}
set new_set   [dict create]
foreach entry $eco_cone_cells {
    lassign $entry name master_name connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    set inst [odb::dbInst_create $db_block $master eco_$name]
    lappend new_insts $inst
    dict set new_set $inst 1
    foreach {pin net_name} $connections {
        if {![dict exists $cone_nets $net_name]} {
            dict set cone_nets $net_name [odb::dbNet_create $db_block eco_$net_name]
        }
        [$inst findITerm $pin] connect [dict get $cone_nets $net_name]
    }
}

# The data pins move to the new cone, and what drove them before is swept.
set dead_nets {}
foreach entry $eco_cone_registers {
    lassign $entry name net_name
    set iterm [[find_inst $name] findITerm D]
    lappend dead_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $cone_nets $net_name]
}

set removed {}
set destroyed [dict create]
while {[llength $dead_nets]} {
    set net [lindex $dead_nets 0]
    set dead_nets [lrange $dead_nets 1 end]
    if {[dict exists $destroyed $net] || [$net getBTerms] ne ""} continue
    set drivers {}
    set loaded 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { set loaded 1 }
    }
    if {$loaded} continue
    dict set destroyed $net 1
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF|DLL|DHL|ICG|TIE)} $master] || [$inst isBlock] || [$inst isDoNotTouch]} continue
        set outputs_used 0
        set inputs {}
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} continue
            if {[$iterm isOutputSignal]} {
                set outputs_used 1
            } else {
                lappend inputs $other
            }
        }
        if {$outputs_used} continue
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        lappend dead_nets {*}$inputs
    }
}
puts "eco: [llength $new_insts] cone cells added, [llength $removed] dead cells removed"

set list [open [stage_path func_eco_removed txt] w]
puts $list [join [lsort $removed] \n]
close $list

# ---------------------------------------------------------------- placement
# Each new gate starts at the mean of the pins that it meets, and the legal
# places are found with every base cell locked.
proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} { return {} }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set die [$db_block getDieArea]
foreach inst $new_insts {
    $inst setLocation [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]
}
for {set pass 0} {$pass < 30} {incr pass} {
    foreach inst $new_insts {
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                set point [pin_point $other]
                if {$point ne ""} { lappend points $point }
            }
        }
        if {![llength $points]} continue
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
        $inst setPlacementStatus PLACED
    }
}

set base_status [dict create]
foreach inst [$db_block getInsts] {
    if {[dict exists $new_set $inst]} continue
    dict set base_status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement

# ---------------------------------------------------------------- repair
# Repair may buffer and size only on the nets of the new gates. Every other
# net and every base cell is held, since the placement estimate reads some
# long port wires of the base worse than their routes and would buffer them.
set eco_nets [dict create]
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set eco_nets $net 1 }
    }
}
set held_nets {}
foreach net [$db_block getNets] {
    if {[dict exists $eco_nets $net] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
set held_insts {}
foreach inst [$db_block getInsts] {
    if {[dict exists $new_set $inst] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held_insts $inst
}

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $func_eco_setup_margin
repair_timing -hold  -hold_margin  $func_eco_hold_margin
detailed_placement

foreach net $held_nets { $net setDoNotTouch 0 }
foreach inst $held_insts { $inst setDoNotTouch 0 }

dict for {name status} $base_status {
    set inst [$db_block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus $status }
}

# ---------------------------------------------------------------- spares
# The spares go in after repair, so that no repair buffers their tie nets.
set spares [place_spare_groups]
puts "eco: [llength $spares] spare cells placed"

# ---------------------------------------------------------------- route
# Every net with a new, resized or moved cell on it, or with a pin taken
# off, is laid again from new guides.
set cleared [dict create]
foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_state $name] &&
        [dict get $base_state $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set cleared [$net getName] $net }
    }
}
foreach entry $eco_cone_registers {
    set net [[[find_inst [lindex $entry 0]] findITerm D] getNet]
    dict set cleared [$net getName] $net
}
dict for {name net} $cleared {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
puts "eco: wires of [dict size $cleared] nets laid again"

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
               -output_drc [stage_path func_eco_drc rpt] -verbose 1
save_stage 10_func_eco

# ---------------------------------------------------------------- fill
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

set moved 0
dict for {name state} $base_state {
    set inst [$db_block findInst $name]
    if {$inst eq "NULL" || [regexp {^FILLER} $name]} continue
    if {[lindex $state 1] ne [$inst getLocation]} {
        incr moved
        puts "eco: base cell $name moved"
    }
}
puts "eco: $moved base cells moved"
if {$moved} { error "eco: base cells moved" }

# ---------------------------------------------------------------- hand-off
write_db      [stage_path final odb]
write_def     [stage_path final def]
write_verilog [stage_path final v]
write_sdc     [stage_path final sdc]

extract_parasitics -ext_model_file $rules
write_spef [stage_path final spef]
read_spef  [stage_path final spef]
write_stage_report final_timing
