# ============================================================================
# power_split.tcl : standard-cell power by kind, unit and register group
# ============================================================================

set block     $env(FLOW_BLOCK)
set build_dir $env(FLOW_BUILD)
set activity  $env(POWER_ACTIVITY)
set report    $env(POWER_SPLIT)
source flow/$block/setup.tcl
source flow/lib/corners.tcl
set_thread_count $env(FLOW_THREADS)

# ---------------------------------------------------------------- design
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour $cell_flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach sram $sram_masters {
    read_lef $lef_dir/$sram.lef
}
foreach file [corner_libraries TT] {
    read_liberty $file
}
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
if {![file readable $activity]} {
    puts "FAIL power split: no activity file $activity"
    exit 1
}
read_saif -scope kakapo_tb/dut $activity

sta::with_output_to_variable annotation { report_activity_annotation }
set annotated 0
set missing   -1
foreach line [split $annotation \n] {
    if {[regexp {^saif\s+(\d+)} $line -> count]} { set annotated $count }
    if {[regexp {^unannotated\s+(\d+)} $line -> count]} { set missing $count }
}
if {$missing < 0 || $annotated < 0.95 * ($annotated + $missing)} {
    puts "FAIL power split: $annotated pins annotated, $missing not, from [file tail $activity]"
    exit 1
}

set core_hz [expr {1e12 / [get_property [get_clocks clk_core] period]}]
set corner  [sta::cmd_corner]

# ---------------------------------------------------------------- units
# Registers and clock gates belong to a unit by name, a root gate to the
# unit that it clocks. Logic belongs to the unit of the first register
# group whose data cone reaches it, in the order below, then to the SRAM
# inputs, and otherwise to no unit (other).
set units {
    lanes           {g_lane*.u_vn.*}
    check_node      {g_lane*.u_cn.*}
    shifters        {u_forward.* u_backward.*}
    syndrome        {u_syndrome.*}
    map             {u_map_bank.*}
    sequencers      {u_layer_seq.* u_round_seq.* u_cn_store.* sum_select_q*}
    ports           {u_chan_in.* u_dec_out.* u_dec_word.*}
    ring_config     {u_ring.* u_cfg.* u_rst_*}
    scan_spares     {scan_lockup_* spare_*}
}
set gate_units {
    u_cg_lanes lanes u_cg_cnu check_node u_cg_shift shifters u_cg_synd syndrome u_cg_count syndrome
    u_cg_map_copy map u_cg_map_stage map u_cg_cns sequencers u_cg_chin ports u_cg_out ports
    u_cg_word ports u_cg_decide ports u_cfg ring_config u_ring ring_config
}

proc is_register {cell} {
    return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [get_property $cell ref_name]]
}

# ---------------------------------------------------------------- kinds
# The clock network is every cell that drives a clock pin: tree buffers,
# clock gates and muxes.
set kind_of [dict create]
set unit_of [dict create]
set cell_of [dict create]
set macros  {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    dict set cell_of $name $cell
    if {[lsearch -exact $sram_masters $master] >= 0} {
        lappend macros $cell
        continue
    }
    if {[string match ICG* $master]} {
        dict set kind_of $name gate
        foreach {prefix unit} $gate_units {
            if {[string match $prefix.* $name]} { dict set unit_of $name $unit }
        }
        foreach {unit patterns} $units {
            foreach pattern $patterns {
                if {![dict exists $unit_of $name] && [string match $pattern $name]} { dict set unit_of $name $unit }
            }
        }
        continue
    }
    if {[is_register $cell]} {
        dict set kind_of $name register
        foreach {unit patterns} $units {
            foreach pattern $patterns {
                if {![dict exists $unit_of $name] && [string match $pattern $name]} { dict set unit_of $name $unit }
            }
        }
        continue
    }
    dict set kind_of $name logic
}

# The tree is traced from the clock ports through every cell up to the
# registers, SRAMs and clock gates.
set nets [get_nets -of_objects [get_ports {clk_core clk_ring}]]
set traced [dict create]
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {![dict exists $kind_of $name] || [dict exists $traced $name]} continue
        dict set traced $name 1
        if {[dict get $kind_of $name] eq "register"} continue
        if {[dict get $kind_of $name] eq "logic"} {
            dict set kind_of $name tree
            dict set unit_of $name clock_tree
        }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend nets [get_nets -of_objects $output]
        }
    }
}

foreach {unit patterns} $units {
    set pins {}
    foreach name [dict keys $unit_of] {
        if {[dict get $unit_of $name] ne $unit || [dict get $kind_of $name] ne "register"} continue
        foreach pin [get_pins -of_objects [dict get $cell_of $name]] {
            if {[get_property $pin lib_pin_name] eq "D"} { lappend pins $pin }
        }
    }
    if {[llength $pins] == 0} continue
    foreach cell [get_fanin -to $pins -only_cells -flat] {
        set name [get_full_name $cell]
        if {[dict exists $kind_of $name] && [dict get $kind_of $name] eq "logic" && ![dict exists $unit_of $name]} {
            dict set unit_of $name $unit
        }
    }
}
set pins {}
foreach cell $macros {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] { lappend pins $pin }
}
foreach cell [get_fanin -to $pins -only_cells -flat] {
    set name [get_full_name $cell]
    if {[dict exists $kind_of $name] && [dict get $kind_of $name] eq "logic" && ![dict exists $unit_of $name]} {
        dict set unit_of $name sram_inputs
    }
}

# ---------------------------------------------------------------- power
# Each register's internal power is taken twice: with the workload's
# activity, and with every pin but the clock held still, which leaves the
# power of its clock pin alone.
set total [dict create]
proc add {key value} {
    global total
    dict set total $key [expr {([dict exists $total $key] ? [dict get $total $key] : 0.0) + $value}]
}

set registers {}
foreach name [dict keys $kind_of] {
    set cell [dict get $cell_of $name]
    lassign [sta::instance_power $cell $corner] internal switching leakage all
    set kind [dict get $kind_of $name]
    set unit [expr {[dict exists $unit_of $name] ? [dict get $unit_of $name] : "other"}]
    add "kind $kind internal" $internal
    add "kind $kind switching" $switching
    add "kind $kind leakage" $leakage
    add "unit $unit $kind" [expr {$internal + $switching}]
    add "unit $unit leakage" $leakage
    if {$kind eq "register"} { lappend registers [list $name $cell $internal $unit] }
}

set still {}
foreach entry $registers {
    set cell [lindex $entry 1]
    foreach pin [get_pins -of_objects $cell] {
        if {![get_property $pin is_clock]} { lappend still $pin }
    }
}
set_power_activity -pins $still -activity 0 -duty 0
foreach entry $registers {
    lassign $entry name cell internal unit
    set clock_part [lindex [sta::instance_power $cell $corner] 0]
    add "register clock_pin" $clock_part
    add "register data" [expr {$internal - $clock_part}]
    add "unit $unit register_clock_pin" $clock_part
}

# ---------------------------------------------------------------- duties
# A gate's duty is its output clock's edges over the core clock's. A
# register group's load duty is the mean share of cycles in which one of
# its bits changes, from the activity of its outputs.
unset_power_activity -pins $still
read_saif -scope kakapo_tb/dut $activity
set gate_duty [dict create]
foreach name [lsort [dict keys $kind_of]] {
    if {[dict get $kind_of $name] ne "gate"} continue
    set pin [get_pins -of_objects [dict get $cell_of $name] -filter "direction == output"]
    lassign [get_property $pin activity] density duty origin
    regsub -all {\[[0-9]+\]} $name {[*]} group
    dict lappend gate_duty $group [expr {$density / (2.0 * $core_hz)}]
}

set groups [dict create]
foreach entry $registers {
    lassign $entry name cell internal unit
    regsub {\$_.*$} $name {} group
    regsub -all {\[[0-9]+\]} $group {[*]} group
    set changes 0.0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        lassign [get_property $pin activity] density duty origin
        set changes [expr {max($changes, $density / $core_hz)}]
    }
    dict lappend groups $group $changes
}

# ---------------------------------------------------------------- report
set handle [open $report w]
puts $handle "power split at TT on [file tail $activity], [format %.1f [expr {$core_hz / 1e6}]] MHz"
foreach key [lsort [dict keys $total]] {
    puts $handle [format "%-44s %10.4f mW" $key [expr {1e3 * [dict get $total $key]}]]
}
puts $handle "clock gates (count, mean and highest duty)"
foreach group [lsort [dict keys $gate_duty]] {
    set values [dict get $gate_duty $group]
    set sum 0.0
    set top 0.0
    foreach value $values { set sum [expr {$sum + $value}]; set top [expr {max($top, $value)}] }
    puts $handle [format "  %-56s %5d %6.3f %6.3f" $group [llength $values] [expr {$sum / [llength $values]}] $top]
}
puts $handle "register groups of 32 or more (count, mean and highest share of cycles changing)"
foreach group [lsort [dict keys $groups]] {
    set values [dict get $groups $group]
    if {[llength $values] < 32} continue
    set sum 0.0
    set top 0.0
    foreach value $values { set sum [expr {$sum + $value}]; set top [expr {max($top, $value)}] }
    puts $handle [format "  %-56s %5d %6.3f %6.3f" $group [llength $values] [expr {$sum / [llength $values]}] $top]
}
close $handle
puts "PASS power split: $annotated pins annotated, written to $report"
