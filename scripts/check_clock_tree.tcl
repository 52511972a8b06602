# ============================================================================
# check_clock_tree.tcl : clock insertion delay and skew at one corner
# ============================================================================

set block     $env(FLOW_BLOCK)
set build_dir $env(FLOW_BUILD)
set corner    $env(CHECK_CORNER)
source flow/$block/setup.tcl
source flow/lib/corners.tcl
set_thread_count $env(FLOW_THREADS)

set max_latency_ps 350.0
set max_skew_ps    80.0

set failures 0
proc verdict {name ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} { incr ::failures }
}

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

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# The insertion delay is a property of the tree, so the OCV derates of the
# constraints are taken off.
unset_timing_derate

# ---------------------------------------------------------------- sinks
# Register clock pins include the SRAMs, whose Liberty has a clocked
# interface. They are added by name as well, so that none can drop out.
# The spare flops' clocks are tied low until a fix uses them (Kakapo-LDPC
# specification, section 9.4), so they are counted apart.
set sinks [dict create]
set spare_sinks 0
foreach pin [all_registers -clock_pins] {
    if {[string match spare_* [get_full_name $pin]]} {
        incr spare_sinks
        continue
    }
    dict set sinks [get_full_name $pin] $pin
}
set sram_pins 0
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] in $sram_masters} {
        set pin [get_pins -of_objects $cell -filter "name == clk"]
        dict set sinks [get_full_name $pin] $pin
        incr sram_pins
    }
}
verdict "$corner sram clock pins" [expr {$sram_pins == 9}] "$sram_pins of 9 SRAM clock pins found"

# Arrival of the rising source edge, late analysis. An inverting clock cell
# turns it into a falling edge at the pin, so whichever transition follows
# the rising edge is taken.
set arrivals [dict create clk_core {} clk_ring {}]
set unclocked {}
foreach {name pin} $sinks {
    sta::with_output_to_variable text { report_arrival -digits 3 $pin }
    set found 0
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock rise_min rise_max fall_min fall_max]} {
            set late [expr {$rise_max ne "---" ? $rise_max : $fall_max}]
            if {$late eq "---" || ![dict exists $arrivals $clock]} continue
            dict lappend arrivals $clock [list $late $name]
            set found 1
        }
    }
    if {!$found} { lappend unclocked $name }
}
verdict "$corner clocked sinks" [expr {[llength $unclocked] == 0}] \
    "[expr {[dict size $sinks] - [llength $unclocked]}] of [dict size $sinks] sinks reached by a clock, $spare_sinks spare flops left out[expr {[llength $unclocked] ? ", first without: [lindex $unclocked 0]" : ""}]"

# ---------------------------------------------------------------- figures
foreach clock {clk_core clk_ring} {
    set times [lsort -real -index 0 [dict get $arrivals $clock]]
    if {[llength $times] == 0} {
        verdict "$corner $clock latency" 0 "no sink reached"
        continue
    }
    lassign [lindex $times 0] early early_pin
    lassign [lindex $times end] late late_pin
    verdict "$corner $clock latency" [expr {$late <= $max_latency_ps}] \
        [format "%.1f ps at %s, limit %.0f ps, %d sinks" $late $late_pin $max_latency_ps [llength $times]]
    verdict "$corner $clock skew" [expr {$late - $early <= $max_skew_ps}] \
        [format "%.1f ps (%.1f to %.1f ps, earliest %s), limit %.0f ps" [expr {$late - $early}] $early $late $early_pin $max_skew_ps]
}

exit [expr {$failures ? 1 : 0}]
