# ============================================================================
# check_clock_slew.tcl : clock-path slew against the constraints' own limit
# ============================================================================

set block     $env(FLOW_BLOCK)
set build_dir $env(FLOW_BUILD)
set corner    $env(CHECK_CORNER)
source flow/$block/setup.tcl
source flow/lib/corners.tcl
set_thread_count $env(FLOW_THREADS)

set sdc_files [expr {[info exists env(CHECK_SDC)] ? $env(CHECK_SDC) : [list constraints/${block}_func.sdc constraints/${block}_shift.sdc]}]

set failures 0
proc verdict {name ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} { incr ::failures }
}

# ---------------------------------------------------------------- limits
# Only a clock-path transition limit in the constraints is judged here.
# Without one there is nothing to hold the layout to.
set limits {}
foreach file $sdc_files {
    set handle [open $file r]
    set number 0
    foreach line [split [read $handle] \n] {
        incr number
        if {![regexp {^\s*set_max_transition\M(.*)$} $line -> arguments]} continue
        if {[string first -clock_path $arguments] < 0} continue
        if {![regexp {(?:^|\s)(\d+(?:\.\d+)?)(?:\s|$)} $arguments -> value]} {
            verdict "limit $file:$number" 0 "value not read from '$line'"
            continue
        }
        set clocks {}
        if {[regexp {get_clocks\s+\{?([^\]\}]+)} $arguments -> names]} { set clocks $names }
        lappend limits [list $value $clocks "$file:$number"]
    }
    close $handle
}

if {[llength $limits] == 0} {
    puts "N/A $corner clock slew: no set_max_transition -clock_path in [join $sdc_files {, }]"
    exit 0
}
if {$failures} { exit 1 }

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

# ---------------------------------------------------------------- slew
# Every pin that carries a clock is measured, tree cells and sinks alike.
set worst [dict create]
foreach pin [get_pins *] {
    if {![get_property $pin is_clock]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
            dict set worst $name [list $slew [get_full_name $pin]]
        }
    }
}

foreach limit $limits {
    lassign $limit value clocks origin
    if {$clocks eq ""} { set clocks [dict keys $worst] }
    foreach clock $clocks {
        if {![dict exists $worst $clock]} {
            verdict "$corner $clock slew" 0 "no clock pin found for the limit of $origin"
            continue
        }
        lassign [dict get $worst $clock] slew pin
        verdict "$corner $clock slew" [expr {$slew <= $value}] \
            [format "%.1f ps at %s, limit %s ps (%s)" $slew $pin $value $origin]
    }
}

exit [expr {$failures ? 1 : 0}]
