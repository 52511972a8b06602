# ============================================================================
# stack_timing.tcl : stack boundary slack, flat or from the block's view
# ============================================================================

set block     $env(FLOW_BLOCK)
set build_dir $env(FLOW_BUILD)
set corner    $env(CHECK_CORNER)
set mode      $env(STACK_MODE)
set stack_dir $env(STACK_DIR)
set nets_file $env(STACK_NETS)
set out_file  $env(STACK_FIGURES)
source flow/$block/setup.tcl
source flow/lib/corners.tcl
# The stack of this block's copies: kakapo_stack, or kakapo_stack_1200 for
# the speed grade 1200, whose copies keep the block's top name.
regsub {^kakapo} $block kakapo_stack stack
set lib_dir $platform_dir/lib/NLDM
set_thread_count $env(FLOW_THREADS)

set sdc_mode  $env(STACK_SDC_MODE)

# The functional buses are compared in func. The scan hops between copies
# exist only in shift, since in func the case analysis on scan_en holds
# the copies' scan_out gates in the flat netlists, while the view, written
# with scan_en free, keeps their arcs.
set copies {u_dec0 u_dec1 u_dec2 u_dec3 u_dec4 u_dec5 u_dec6 u_dec7}
if {$sdc_mode eq "func"} {
    set buses {ch_data ch_valid ch_ready dec_data dec_last dec_valid dec_ready
               ring_in_data ring_in_valid ring_out_data ring_out_valid}
} else {
    set buses {scan_in scan_out}
}

# ---------------------------------------------------------------- design
foreach file [corner_libraries $corner] {
    read_liberty $file
}
if {$mode eq "flat"} {
    read_verilog $build_dir/final.v
} else {
    read_liberty $build_dir/views/${design_top}_[string tolower $corner].lib
}
read_verilog $stack_dir/final.v
link_design kakapo_stack

# Each copy carries the block's own parasitics under its instance path.
read_spef $stack_dir/final.spef
if {$mode eq "flat"} {
    foreach copy $copies {
        read_spef -path $copy $build_dir/final.spef
    }
}

set ::clock_tree_built 1
set ::stack_corner $corner
read_sdc constraints/${stack}_${sdc_mode}.sdc
set_propagated_clock [all_clocks]

# The crossings between the two clocks lie inside the copies, where the
# block's own constraints bound them (CROSSING_MAX_DELAY, in ps: 1 ns, or
# 833 ps in the speed grade 1200; no hold check). The stack's
# constraints leave them out, since its views hold no such path; the flat
# netlists do, so both runs take the block's bounds.
set crossing_max_delay $env(CROSSING_MAX_DELAY)
set_max_delay $crossing_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold                     -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay $crossing_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold                     -from [get_clocks clk_ring] -to [get_clocks clk_core]

# ---------------------------------------------------------------- boundary nets
# The copies' pins exist only in the view run, where each is a cell pin. The
# stack nets on them are written there and found again by name in the flat
# run, where the block's port nets have merged into them.
if {$mode eq "liberty"} {
    set handle [open $nets_file w]
    foreach copy $copies {
        foreach bus $buses {
            set pins [get_pins -quiet $copy/${bus}*]
            set names [lsort -unique [lmap net [get_nets -quiet -of_objects $pins] { get_full_name $net }]]
            puts $handle [list $copy $bus $names]
        }
    }
    close $handle
}

set boundary {}
set handle [open $nets_file r]
foreach line [split [read $handle] \n] {
    if {[llength $line] == 3} { lappend boundary $line }
}
close $handle

# ---------------------------------------------------------------- slack
# The worst slack through a net is the worst at any pin on it, since every
# path through the net passes its driver.
proc net_slack {names side} {
    set worst ""
    foreach name $names {
        set net [get_nets -quiet $name]
        if {$net eq ""} { return missing }
        foreach pin [get_pins -quiet -of_objects $net] {
            set slack [get_property $pin slack_$side]
            if {$slack eq "" || abs($slack) > 1e29} continue
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return [expr {$worst eq "" ? "none" : $worst}]
}

set out [open $out_file w]
foreach entry $boundary {
    lassign $entry copy bus names
    if {[llength $names] == 0} {
        puts $out "$copy $bus setup missing"
        puts $out "$copy $bus hold missing"
        continue
    }
    puts $out "$copy $bus setup [net_slack $names max]"
    puts $out "$copy $bus hold [net_slack $names min]"
}
puts $out "all all setup [sta::worst_slack -max]"
puts $out "all all hold [sta::worst_slack -min]"
close $out
puts "PASS $corner stack $mode timing: [llength $boundary] boundary buses written to $out_file"
