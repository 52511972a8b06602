# ============================================================================
# check_views.tcl : boundary timing of the routed block for views
# ============================================================================

set block     $env(FLOW_BLOCK)
set build_dir $env(FLOW_BUILD)
set corner    $env(CHECK_CORNER)
set plan_file $env(VIEW_PLAN)
set out_file  $env(VIEW_FIGURES)
set slew      $env(VIEW_SLEW)
set load      $env(VIEW_LOAD)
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
foreach file [corner_libraries $corner] {
    read_liberty $file
}
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

# ---------------------------------------------------------------- constraints
# Clocks, modes, loads and derates come from the constraints that the view
# was written from. Their port budgets are replaced by zero delays at the
# clock ports' own edges, and the uncertainty is taken off, because a view
# arc holds neither.
set view_sdc $build_dir/views/${design_top}_[string tolower $corner]_model.sdc
set source [open $view_sdc r]
set kept   [open $build_dir/checks/views_[string tolower $corner].sdc w]
foreach line [split [read $source] \n] {
    if {[regexp {^\s*source\M} $line]} break
    puts $kept $line
}
close $source
close $kept
set ::clock_tree_built 1
read_sdc $build_dir/checks/views_[string tolower $corner].sdc
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
    set_clock_uncertainty 0 $clock
}
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]

set arcs {}
set handle [open $plan_file r]
foreach line [split [read $handle] \n] {
    if {[llength $line] == 3} { lappend arcs $line }
}
close $handle
# A port may have arcs to both clocks (scan_en reaches the flops of both),
# so each clock adds its own delay.
foreach arc $arcs {
    lassign $arc port kind clock
    if {[string match output_* $kind]} {
        set_output_delay 0 -clock $clock -add_delay [get_ports $port]
    } else {
        set_input_delay 0 -clock $clock -add_delay [get_ports $port]
    }
}

# ---------------------------------------------------------------- figures
# Setup is the data delay less the capture clock's latency and the flop's
# setup, counted from the capture edge. Hold is the same on the launching
# edge. A clock-to-output delay counts from its launching edge, the falling
# one for the outputs behind the lockup and ring latches. Each kind is taken
# on the paths that its arc stands for: setup and hold on paths launched
# by the arc's clock at the port that end at a register or clock-gate
# enable of that clock,
# clock-to-output on paths that start at a register of the arc's clock. The
# path from scan_en through the gate to scan_out is a combinational arc of
# the view, which is not compared here.
# The clock gates' enable checks belong to the arcs as well: a gate is
# clocked ahead of the registers, so its enable can set a view's setup or
# hold arc. The endpoints of each clock are its registers' data pins and the
# enable pins of the gates on it.
set gate_cells [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gate_cells] == 0} { error "check_views: no clock gate found" }
array set endpoints {}
foreach clock [all_clocks] {
    set endpoints([get_name $clock]) [all_registers -clock $clock -data_pins]
}
foreach gate $gate_cells {
    set clock_pin [get_pins -of_objects $gate -filter "direction == input && is_clock"]
    foreach clock [get_property $clock_pin clocks] {
        foreach enable [get_pins -of_objects $gate -filter "direction == input && !is_clock"] {
            lappend endpoints([get_name $clock]) $enable
        }
    }
}

proc worst_end {options} {
    set ends [find_timing_paths {*}$options -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    foreach end $ends {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    return $worst
}

set out [open $out_file w]
puts $out "slew $slew"
puts $out "load $load"
foreach arc $arcs {
    lassign $arc port kind clock
    set period [get_property [get_clocks $clock] period]
    foreach transition {rise fall} {
        set value none
        switch -glob -- $kind {
            setup {
                set end [worst_end [list -from [get_clocks $clock] -${transition}_through [get_ports $port] \
                                         -to $endpoints($clock) -path_delay max]]
                if {$end ne ""} {
                    set value [expr {[get_property $end arrival] - [get_property $end required] + $period}]
                }
            }
            hold {
                set end [worst_end [list -from [get_clocks $clock] -${transition}_through [get_ports $port] \
                                         -to $endpoints($clock) -path_delay min]]
                if {$end ne ""} {
                    set value [expr {[get_property $end required] - [get_property $end arrival]}]
                }
            }
            output_* {
                set end [worst_end [list -from [all_registers -clock $clock -clock_pins] \
                                         -${transition}_to [get_ports $port] -path_delay max]]
                if {$end ne ""} {
                    set launch [expr {$kind eq "output_falling" ? $period / 2.0 : 0.0}]
                    set value [expr {[get_property $end arrival] - $launch}]
                }
            }
        }
        puts $out "$port $kind $clock $transition $value"
    }
}
close $out
puts "PASS $corner block timing: [llength $arcs] boundary arcs timed into $out_file"
