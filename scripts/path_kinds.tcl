# ============================================================================
# path_kinds.tcl : worst path of each kind, one level and corner
# ============================================================================

set block     $env(FLOW_BLOCK)
set build_dir $env(FLOW_BUILD)
set level     $env(PATH_LEVEL)
set corner    $env(PATH_CORNER)
set check     $env(PATH_CHECK)
set mode      $env(PATH_MODE)
set out_file  $env(PATH_TABLE)
source flow/$block/setup.tcl
source flow/lib/corners.tcl
# The stack of this block's copies: kakapo_stack, or kakapo_stack_1200 for
# the speed grade 1200, whose copies keep the block's top name.
regsub {^kakapo} $block kakapo_stack stack
set_thread_count $env(FLOW_THREADS)

set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set side    [dict get {setup max hold min} $check]

# ---------------------------------------------------------------- inputs
# The stack is timed with the copies as their Liberty views, as in its own
# layout flow and sign-off.
if {$level eq "block"} {
    set design_dir $build_dir
    set sdc_file   constraints/${block}_$mode.sdc
    set copy_views {}
} else {
    set design_dir $env(STACK_DIR)
    set sdc_file   constraints/${stack}_$mode.sdc
    set name       [string tolower $corner]
    set copy_views [list $build_dir/views/$design_top.lef $build_dir/views/${design_top}_$name.lib \
                         $build_dir/views/${design_top}_${name}_arrival.tcl]
}
foreach file [concat $copy_views $design_dir/final.odb $design_dir/final.spef $sdc_file] {
    if {![file readable $file]} { error "path kinds: $file is missing" }
}

# ---------------------------------------------------------------- design
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour $cell_flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach file [corner_libraries $corner] {
    read_liberty $file
}
if {$level eq "block"} {
    foreach sram $sram_masters {
        read_lef $lef_dir/$sram.lef
    }
} else {
    read_lef     [lindex $copy_views 0]
    read_liberty [lindex $copy_views 1]
    set ::stack_corner $corner
}
read_db $design_dir/final.odb

# The constraints are read ahead of the parasitics, as in the last stage of
# the layout flow. Read after them, the port budgets count from another
# reference register, which arrives 3 ps later at SS, and the dec_ready
# paths no longer match the flow's and the sign-off's figures.
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $design_dir/final.spef
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- objects
# Registers are the flops and latches of the block, or the copies at the
# stack, whose views carry clocked arcs. The SRAMs and clock gates have
# kinds of their own.
proc input_ports {patterns} {
    return [get_ports -quiet -filter "direction == input" $patterns]
}

proc output_ports {patterns} {
    return [get_ports -quiet -filter "direction == output" $patterns]
}

proc register_pins {clock which} {
    set pins {}
    foreach pin [all_registers -clock $clock -$which] {
        if {![get_property [get_property $pin instance] is_memory]} { lappend pins $pin }
    }
    return $pins
}

proc cell_pins {cells direction} {
    set pins {}
    foreach pin [get_pins -quiet -of_objects $cells -filter "direction == $direction"] {
        if {![get_property $pin is_clock] && ![get_property $pin is_register_clock]} { lappend pins $pin }
    }
    return $pins
}

# The registers behind a set of pins or ports, through buffers and
# inverters. The kit's scan pins are not followed, so that a scan
# neighbour does not count as the next stage of a synchronizer.
set scan_pins {SI SE}

proc registers_behind {drivers} {
    set found {}
    set seen [dict create]
    while {[llength $drivers]} {
        set next {}
        foreach net [get_nets -quiet -of_objects $drivers] {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_property $load instance]
                set name [get_full_name $cell]
                if {[dict exists $seen $name]} continue
                if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                    dict set seen $name 1
                    lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
                } elseif {[get_property $cell is_sequential] && ![get_property $cell is_macro]
                          && [get_property $load name] ni $::scan_pins} {
                    dict set seen $name 1
                    lappend found $cell
                }
            }
        }
        set drivers $next
    }
    return $found
}

set memories     [get_cells -quiet -filter "is_memory == 1"]
set memory_out   [get_pins -quiet -of_objects $memories -filter "direction == output"]
set memory_in    [cell_pins $memories input]
set gate_enables [cell_pins [get_cells -quiet -filter "is_clock_gate == 1"] input]

set core_launch  [register_pins clk_core clock_pins]
set core_capture [register_pins clk_core data_pins]
set ring_launch  [register_pins clk_ring clock_pins]
set ring_capture [register_pins clk_ring data_pins]

set reset_ports  [input_ports {rst_*_n}]
set sync_first   [registers_behind $reset_ports]
set sync_last    [registers_behind [get_pins -quiet -of_objects $sync_first -filter "direction == output"]]
set sync_data    [cell_pins [concat $sync_first $sync_last] input]
set sync_clocks  [get_pins -quiet -of_objects $sync_last -filter "is_register_clock == 1"]

# ---------------------------------------------------------------- kinds
# Each kind: name, the filters of its search and the clock that must
# capture its paths (empty for any). At the stack, the SRAMs, clock gates
# and synchronizers lie inside the copies' views and have no pins.
set clk_core [get_clocks clk_core]
set clk_ring [get_clocks clk_ring]
set kinds [list \
    [list channel_in    [list -from [input_ports {ch*_data* ch*_valid}]]                 {}] \
    [list channel_ready [list -to [output_ports {ch*_ready}]]                            {}] \
    [list decoded_out   [list -to [output_ports {dec*_data* dec*_last dec*_valid}]]      {}] \
    [list decoded_ready [list -from [input_ports {dec*_ready}]]                          {}] \
    [list ring_in       [list -from [input_ports {ring_in_*}]]                           {}] \
    [list ring_out      [list -to [output_ports {ring_out_*}]]                           {}] \
    [list ring_reg      [list -from $ring_launch -to $ring_capture]                      clk_ring] \
    [list core_reg      [list -from $core_launch -to $core_capture]                      clk_core] \
    [list sram_read     [list -through $memory_out]                                      {}] \
    [list sram_write    [list -to $memory_in]                                            {}] \
    [list clock_gate    [list -to $gate_enables]                                         {}] \
    [list reset_in      [list -from $reset_ports]                                        {}] \
    [list reset_sync    [list -to $sync_data]                                            {}] \
    [list reset_out     [list -from $sync_clocks]                                        {}] \
    [list core_to_ring  [list -from $clk_core -to $clk_ring]                             {}] \
    [list ring_to_core  [list -from $clk_ring -to $clk_core]                             {}] \
    [list scan_in       [list -from [input_ports {scan_in*}]]                            {}] \
    [list scan_out      [list -to [output_ports {scan_out*}]]                            {}] \
]
set inside_copies {sram_read sram_write clock_gate reset_sync reset_out}

# ---------------------------------------------------------------- search
# One path per group is enough, since a group holds the paths of one
# capture clock or one kind of exception.
proc check_name {end} {
    if {[$end is_path_delay]} { return [dict get {max max_delay min min_delay} $::side] }
    return [string map {" " _} [$end check_role]]
}

proc worst_path {filters capture} {
    set worst {}
    foreach end [find_timing_paths -path_delay $::side -group_path_count 1 -endpoint_path_count 1 {*}$filters] {
        # An unconstrained end carries an infinite slack.
        set slack [$end slack]
        if {abs($slack) > 1e-6} continue
        if {$capture ne ""} {
            set clock [get_property $end endpoint_clock]
            if {$clock eq "" || [get_name $clock] ne $capture} continue
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set start [get_full_name [get_property $end startpoint]]
            set worst [list $slack [check_name $end] $start [get_full_name [get_property $end endpoint]]]
        }
    }
    return $worst
}

set rows {}
set failures {}
set least ""
foreach kind $kinds {
    lassign $kind name filters capture
    set empty 0
    foreach {option objects} $filters {
        if {[llength $objects] == 0} { set empty 1 }
    }
    if {$empty} {
        if {$level eq "block" || $name ni $inside_copies} {
            lappend failures "$name: no pins found"
        }
        lappend rows [list $name $check none - "no pins at this level"]
        continue
    }
    set path [worst_path $filters $capture]
    if {$path eq ""} {
        lappend rows [list $name $check none - "no constrained path"]
        continue
    }
    lassign $path slack role start end
    lappend rows [list $name $role [format %.1f [expr {$slack * 1e12}]] $start $end]
    if {$least eq "" || $slack < $least} { set least $slack }
}

# The worst path of the session belongs to some kind, or a kind is missing.
set all [worst_path {} {}]
if {$all eq ""} {
    lappend failures "no constrained path in the session"
} else {
    lassign $all slack role start end
    lappend rows [list all $role [format %.1f [expr {$slack * 1e12}]] $start $end]
    if {$least eq "" || $slack < $least - 0.05e-12} {
        lappend failures "worst path $start to $end belongs to no kind"
    }
}

# ---------------------------------------------------------------- table
set title "$design_dir/final.odb, $corner $check, constraints $mode ([file tail $sdc_file])"
if {$level eq "stack"} { append title ", copies from $build_dir/views" }
set handle [open $out_file w]
puts $handle "# $title"
puts $handle [format "%-14s %-12s %9s  %-46s %s" kind check slack_ps start end]
foreach row $rows {
    lassign $row name role slack start end
    puts $handle [format "%-14s %-12s %9s  %-46s %s" $name $role $slack $start $end]
}
close $handle

if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $level $corner $check $mode path kinds: $failure" }
    exit 1
}
set found [expr {[llength [lsearch -all -inline -not -index 2 $rows none]] - 1}]
puts "PASS $level $corner $check $mode path kinds: $found of [llength $kinds] kinds with a path,\
      worst [lindex $rows end 2] ps, written to $out_file"
