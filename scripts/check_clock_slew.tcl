# ============================================================================
# check_clock_slew.tcl : clock-path transition at one corner and mode
# ============================================================================

set block     $env(FLOW_BLOCK)
set build_dir $env(FLOW_BUILD)
set corner    $env(CHECK_CORNER)
set mode      $env(CHECK_MODE)
set sdc_file  $env(CHECK_SDC)
source flow/$block/setup.tcl
source flow/lib/corners.tcl
set_thread_count $env(FLOW_THREADS)

set scene "$corner $mode"
set kinds {buffer/inverter gate mux {sink clock pin}}

set failures 0
proc verdict {name ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} { incr ::failures }
}

# ---------------------------------------------------------------- inputs
foreach file [list $build_dir/final.odb $build_dir/final.spef $sdc_file] {
    if {![file readable $file]} {
        verdict "$scene clock slew" 0 "$file is missing or unreadable"
    }
}
if {$failures} { exit 1 }

# ---------------------------------------------------------------- limits
# A clock-path limit is a value in ps with [get_clocks ...], [all_clocks] or
# no object, which stands for every clock of the mode. Anything else in the
# command fails the check rather than being guessed at.
set handle [open $sdc_file r]
set lines [split [read $handle] \n]
close $handle

set limits {}
set session_lines {}
set command ""
set number 0
foreach line $lines {
    incr number
    if {$command eq ""} {
        set start $number
        set first [llength $session_lines]
    }
    lappend session_lines $line
    append command $line
    if {[string index $line end] eq "\\"} {
        set command "[string range $command 0 end-1] "
        continue
    }
    set text $command
    set command ""

    if {![regexp {^\s*set_max_transition\M(.*)$} $text -> arguments]} continue
    if {![regexp {(?:^|\s)-clock_path(?:\s|$)} $arguments]} continue
    set origin "$sdc_file:$start"

    # The limit is judged here and not by the tool, which refuses it
    # without an object, so its lines are blanked in the session's copy.
    for {set index $first} {$index < [llength $session_lines]} {incr index} {
        lset session_lines $index ""
    }

    set edges {}
    foreach edge {rise fall} {
        if {[regsub -all "(?:^|\\s)-${edge}(?=\\s|$)" $arguments " " arguments]} { lappend edges $edge }
    }
    if {$edges eq ""} { set edges {rise fall} }
    regsub -all {(?:^|\s)-(?:clock_path|data_path)(?=\s|$)} $arguments " " arguments

    set clocks {}
    if {[regexp {^(.*)\[\s*get_clocks\s+([^\]]*)\](.*)$} $arguments -> before names after]} {
        set names [string trim $names]
        if {[regexp {^\{([^\}]*)\}$} $names -> inner]} { set names $inner }
        if {[regexp {(?:^|\s)-|[$\[\{\}\\"]} $names] || [llength $names] == 0} {
            verdict "$scene clock slew limit" 0 "clock names not read from '$text' ($origin)"
            continue
        }
        set clocks $names
        set arguments "$before $after"
    } elseif {[regexp {^(.*)\[\s*all_clocks\s*\](.*)$} $arguments -> before after]} {
        set arguments "$before $after"
    }
    if {![regexp {^\s*(\d+(?:\.\d+)?)\s*$} $arguments -> value]} {
        verdict "$scene clock slew limit" 0 "value not read from '$text' ($origin)"
        continue
    }
    lappend limits [list $value $edges $clocks $origin]
}
if {$command ne ""} {
    verdict "$scene clock slew limit" 0 "$sdc_file ends inside a continued line"
}
if {$failures} { exit 1 }

set session_sdc [file tempfile session_name clock_slew.sdc]
puts -nonewline $session_sdc [join $session_lines \n]
close $session_sdc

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
puts "reading $sdc_file for mode $mode, clock-path limits left to this check"
read_sdc $session_name
file delete $session_name
set_propagated_clock [all_clocks]

set mode_clocks {}
foreach clock [all_clocks] {
    lappend mode_clocks [get_name $clock]
}

# ---------------------------------------------------------------- limits by clock
# The tightest limit on each edge of a clock holds.
set bounds [dict create]
foreach limit $limits {
    lassign $limit value edges clocks origin
    if {$clocks eq ""} { set clocks $mode_clocks }
    foreach pattern $clocks {
        set matched [lsearch -all -inline -glob $mode_clocks $pattern]
        if {$matched eq ""} {
            verdict "$scene $pattern clock slew" 0 "no clock of mode $mode is named by the limit of $origin"
            continue
        }
        foreach clock $matched {
            foreach edge $edges {
                if {![dict exists $bounds $clock $edge] || $value < [lindex [dict get $bounds $clock $edge] 0]} {
                    dict set bounds $clock $edge [list $value $origin]
                }
            }
        }
    }
}

# ---------------------------------------------------------------- kinds
# The kit has no multiplexer cell, so any other logic cell that a clock
# passes through is counted as a mux.
proc pin_kind {pin} {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} { return gate }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} { return buffer/inverter }
    if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} { return "sink clock pin" }
    if {![get_property $cell is_sequential] && ![get_property $cell is_memory] && ![get_property $cell is_macro]} {
        return mux
    }
    return ""
}

# ---------------------------------------------------------------- slew
# Every pin that a clock reaches is measured, tree cells and sinks alike.
# Of the clock pins that no clock reaches, only the spare flops' may be
# left out, because their clocks are tied low.
set unread     {}
set unknown    {}
set clock_nets [dict create]
set unclocked  {}
set spare_pins 0
foreach pin [get_pins *] {
    set clocks [get_property $pin clocks]
    if {$clocks eq ""} {
        if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
            if {[string match spare_* [get_full_name $pin]]} {
                incr spare_pins
            } else {
                lappend unclocked [get_full_name $pin]
            }
        }
        continue
    }

    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { dict set clock_nets [get_full_name $net] [get_property $net wire_capacitance] }

    set name [get_full_name $pin]
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        lappend unread $name
        continue
    }
    set kind [pin_kind $pin]
    if {$kind eq ""} {
        lappend unknown "$name ([get_property [get_cells -of_objects $pin] ref_name])"
        continue
    }
    set slew [expr {max($rise, $fall)}]
    set edge [expr {$rise >= $fall ? "rise" : "fall"}]

    foreach clock $clocks {
        set clock [get_name $clock]
        set over 0
        foreach {edge_name edge_slew} [list rise $rise fall $fall] {
            if {[dict exists $bounds $clock $edge_name]
                && $edge_slew > [lindex [dict get $bounds $clock $edge_name] 0]} {
                set over 1
            }
        }
        incr over_count($clock) $over
        foreach key [list $clock $clock,$kind] {
            incr pin_count($key)
            if {![info exists worst($key)] || $slew > [lindex $worst($key) 0]} {
                set worst($key) [list $slew $edge $name $kind]
            }
        }
    }
}

# A clock net without wire capacitance was not annotated from the
# parasitics, and its transitions would read too fast.
set bare {}
dict for {net capacitance} $clock_nets {
    if {![string is double -strict $capacitance] || $capacitance <= 0} { lappend bare $net }
}
if {[llength $bare]} {
    verdict "$scene clock slew" 0 "[llength $bare] of [dict size $clock_nets] clock nets without parasitics, first [lindex $bare 0]"
}
if {[llength $unread]} {
    verdict "$scene clock slew" 0 "no transition read at [llength $unread] clock pins, first [lindex $unread 0]"
}
if {[llength $unknown]} {
    verdict "$scene clock slew" 0 "[llength $unknown] clock pins of no known kind, first [lindex $unknown 0]"
}
if {[llength $unclocked]} {
    verdict "$scene clock slew" 0 "[llength $unclocked] sink clock pins reached by no clock, first [lindex $unclocked 0]"
}
puts "INFO $scene clock nets with parasitics: [expr {[dict size $clock_nets] - [llength $bare]}] of [dict size $clock_nets]"
puts "INFO $scene spare flop clock pins, reached by no clock: $spare_pins"

# ---------------------------------------------------------------- verdicts
foreach clock $mode_clocks {
    if {![info exists pin_count($clock)]} {
        verdict "$scene $clock clock slew" 0 "no clock pin found"
        continue
    }
    lassign $worst($clock) slew edge pin kind
    set figure [format "worst %.1f ps (%s) at %s (%s), %d pins" $slew $edge $pin $kind $pin_count($clock)]

    if {[dict exists $bounds $clock]} {
        set stated {}
        dict for {edge bound} [dict get $bounds $clock] {
            lassign $bound value origin
            lappend stated "$edge $value ps ($origin)"
        }
        set edge_bounds [dict values [dict get $bounds $clock]]
        if {[llength $edge_bounds] == 2 && [lindex $edge_bounds 0] eq [lindex $edge_bounds 1]} {
            set stated [list [format "%s ps (%s)" {*}[lindex $edge_bounds 0]]]
        }
        verdict "$scene $clock clock slew" [expr {$over_count($clock) == 0}] \
            "$figure, $over_count($clock) over the limit of [join $stated {, }]"
    } else {
        puts "N/A $scene $clock clock slew: $figure, no set_max_transition -clock_path for it in $sdc_file"
    }

    foreach kind $kinds {
        if {![info exists pin_count($clock,$kind)]} {
            puts "INFO $scene $clock $kind: no pins"
            continue
        }
        lassign $worst($clock,$kind) slew edge pin
        puts [format "INFO %s %s %s: worst %.1f ps (%s) at %s, %d pins" \
                  $scene $clock $kind $slew $edge $pin $pin_count($clock,$kind)]
    }
}

exit [expr {$failures ? 1 : 0}]
