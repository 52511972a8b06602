# ============================================================================
# check_place.tcl : constraints, macros and supplies of a placed stage
# ============================================================================

source flow/lib/common.tcl
read_db $env(CHECK_DB)

set db_block   [ord::get_db_block]
set report_dir [file dirname $env(CHECK_DB)]

set failures 0
proc verdict {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

proc few {items} {
    if {[llength $items] == 0} { return "none" }
    set shown [join [lrange $items 0 7] ", "]
    if {[llength $items] > 8} { append shown " and [expr {[llength $items] - 8}] more" }
    return $shown
}

proc read_lines {path} {
    set file [open $path r]
    set lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*$}]
    close $file
    return $lines
}

# ---------------------------------------------------------------- constraint names
# While the constraints are read, every pattern given to an object query
# must match on its own. The timer only warns on a name that matches
# nothing and drops it, which would leave a port untimed without a failure.
set queries   {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set unmatched {}

proc strict_query {command args} {
    set options  {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -of_objects -hsc}} {
            lappend options $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    if {"-quiet" ni $options && "-of_objects" ni $options} {
        foreach pattern $patterns {
            if {[llength [loose_$command {*}$options [list $pattern]]] == 0} {
                lappend ::unmatched "$::sdc_name: $command $pattern"
            }
        }
    }
    return [loose_$command {*}$args]
}

proc read_strict_sdc {file} {
    set ::sdc_name [file tail $file]
    foreach command $::queries {
        rename ::$command ::loose_$command
        interp alias {} ::$command {} strict_query $command
    }
    set status [catch {read_sdc $file} message]
    foreach command $::queries {
        interp alias {} ::$command {}
        rename ::loose_$command ::$command
    }
    if {$status} {
        lappend ::unmatched "$::sdc_name: $message"
    }
}

read_strict_sdc $func_sdc

# ---------------------------------------------------------------- endpoints
# Only the functional constraints are timed here. An endpoint whose setup is
# bounded but whose hold check the constraints cut (the first stage of a
# reset synchronizer) is listed and passes. One without a setup bound fails.
set setup_report $report_dir/check_place_setup.rpt
set clock_report $report_dir/check_place_clocks.rpt
check_setup -verbose -unconstrained_endpoints > $setup_report
check_setup -verbose -no_clock > $clock_report

set announced 0
set unbounded {}
set hold_cut  {}
set unread    {}
foreach line [read_lines $setup_report] {
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
        incr announced $count
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        set object [get_pins -quiet $name]
        if {[llength $object] == 0} { set object [get_ports -quiet $name] }
        if {[llength $object] != 1} {
            lappend unread $line
        } elseif {[get_property $object slack_max] in {INF -INF}} {
            lappend unbounded $name
        } else {
            lappend hold_cut $name
        }
    } else {
        lappend unread $line
    }
}
set listed [expr {[llength $unbounded] + [llength $hold_cut]}]
if {$announced != $listed} {
    lappend unread "$announced endpoints announced, $listed listed"
}

verdict constrained_endpoints [expr {[llength $unbounded] == 0 && [llength $unread] == 0}] \
    "without a setup bound: [few $unbounded]; without a hold check: [few $hold_cut]; lines not understood: [few $unread]"

set unclocked [read_lines $clock_report]
verdict clocked_registers [expr {[llength $unclocked] == 0}] "check_setup -no_clock: [few $unclocked]"

# The shift constraints are read last, for their names alone.
read_strict_sdc constraints/${block}_shift.sdc
verdict constraint_names [expr {[llength $unmatched] == 0}] \
    "functional and shift constraints, queries that match nothing: [few $unmatched]"

# ---------------------------------------------------------------- macros
set core [$db_block getCoreArea]
set site [[lindex [$db_block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set macros {}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

set outside  {}
set off_grid {}
set loose    {}
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$macro getName]
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
        lappend off_grid [$macro getName]
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend loose "[$macro getName]:[$macro getPlacementStatus]"
    }
}

set overlaps {}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set a [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set b [[lindex $macros $second] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend overlaps "[[lindex $macros $first] getName]+[[lindex $macros $second] getName]"
        }
    }
}

verdict macros_in_core [expr {[llength $macros] > 0 && [llength $outside] == 0}] \
    "[llength $macros] macros, outside the core: [few $outside]"
verdict macros_on_grid [expr {[llength $off_grid] == 0}] "off the site and row grid: [few $off_grid]"
verdict macros_fixed   [expr {[llength $loose] == 0}]    "not fixed: [few $loose]"
verdict macro_overlap  [expr {[llength $overlaps] == 0}] "overlapping pairs: [few $overlaps]"

set placement_status [catch {check_placement -verbose -report_file_name $report_dir/check_place_placement.rpt} message]
verdict placement_legal [expr {!$placement_status}] \
    [expr {$placement_status ? $message : "check_placement found no fault"}]

# ---------------------------------------------------------------- supplies
set supply_pins 0
set unpowered   {}
foreach inst [$db_block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
            lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply_pins [expr {$supply_pins > 0 && [llength $unpowered] == 0}] \
    "$supply_pins supply pins, [llength $unpowered] not on VDD or VSS: [few $unpowered]"

foreach supply {VDD VSS} {
    set grid_report $report_dir/check_place_grid_$supply.rpt
    file delete $grid_report
    set grid_status [catch {check_power_grid -net $supply -error_file $grid_report} message]
    verdict "power_grid_$supply" [expr {!$grid_status}] \
        [expr {$grid_status ? $message : "every shape of $supply is joined"}]
}

# ---------------------------------------------------------------- verdict
if {$failures > 0} {
    error "check_place: $failures checks failed"
}
puts "check_place: all checks passed"
