# ============================================================================
# check_floorplan.tcl : placed design against the floorplan and scan plan
# ============================================================================

source flow/lib/common.tcl

set check_file $env(CHECK_DB)
if {[file extension $check_file] eq ".def"} {
    read_def $check_file
} else {
    read_db $check_file
}

set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

set failures 0
proc verdict {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

set die [$db_block getDieArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set core [$db_block getCoreArea]
set core_lx [um [$core xMin]]
set core_ux [um [$core xMax]]
set site 0.054

# ---------------------------------------------------------------- outline
# The outline is frozen, so any other die fails here.
set record [open $build_dir/floorplan.txt r]
set figures [dict create]
foreach line [split [read $record] \n] {
    if {[llength $line] == 2} { dict set figures {*}$line }
}
close $record
set utilization [dict get $figures utilization]
puts "INFO utilization: [format %.4f $utilization] at floorplan"
verdict outline [expr {abs($die_width - 146.88) < 1e-3 && abs($die_height - 293.76) < 1e-3}] \
    "die [format %.2f $die_width] x [format %.2f $die_height] um, frozen at 146.88 x 293.76 um"
verdict outline_record [expr {abs([dict get $figures die_width_um] - $die_width) < 0.01}] \
    "recorded die width [dict get $figures die_width_um] um"

# ---------------------------------------------------------------- SRAM columns
set columns {
    u_ram_sum0 east R0  u_ram_sum1 east R0  u_ram_sum2 east R0  u_ram_ch  east R0
    u_ram_esa  west MY  u_ram_esb  west MY  u_ram_cns  west MY  u_ram_snp west MY
    u_ram_map  west MY
}
set macros {}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
verdict macro_count [expr {[llength $macros] == 9}] "[llength $macros] SRAM macros"

foreach {name side orientation} $columns {
    set found [lsearch -all -inline -regexp [lmap inst $macros { $inst getName }] "(^|\[./\\\\\])${name}(\[./\\\\\]|$)"]
    if {[llength $found] != 1} {
        verdict "macro $name" 0 "[llength $found] instances match"
        continue
    }
    set inst [$db_block findInst [lindex $found 0]]
    set box  [$inst getBBox]
    set lx [um [$box xMin]]
    set ux [um [$box xMax]]
    set flush [expr {$side eq "west" ? abs($lx - $core_lx) < $site : abs($ux - $core_ux) < $site}]
    verdict "macro $name column" $flush "$side column, x [format %.3f $lx] to [format %.3f $ux]"
    verdict "macro $name orientation" [expr {[$inst getOrient] eq $orientation}] [$inst getOrient]

    # The clock pin stands among the signal pins, so its side is theirs.
    set pin_box [[$inst findITerm clk] getBBox]
    set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set facing [expr {abs($pin_x - $lx) < abs($pin_x - $ux) ? "west" : "east"}]
    set wanted [expr {$side eq "west" ? "east" : "west"}]
    verdict "macro $name pins" [expr {$facing eq $wanted}] "pins face $facing"

    set on_grid [expr {abs(fmod($lx - $core_lx + 1e-6, $site)) < 2e-6 && [$inst isPlaced]}]
    verdict "macro $name grid" $on_grid "placed [$inst getPlacementStatus] at x [format %.3f $lx]"
}

# ---------------------------------------------------------------- keep-outs
# No row and no standard cell may enter a macro's halo: the pin channel on
# the pin side, the plain halo above and below.
set intrusions 0
foreach inst $macros {
    set box [$inst getBBox]
    set pin_west [expr {[$inst getOrient] eq "R0"}]
    set keep_lx [expr {[um [$box xMin]] - ($pin_west ? $sram_pin_channel : 0) + 1e-3}]
    set keep_ux [expr {[um [$box xMax]] + ($pin_west ? 0 : $sram_pin_channel) - 1e-3}]
    set keep_ly [expr {[um [$box yMin]] - $sram_halo + 1e-3}]
    set keep_uy [expr {[um [$box yMax]] + $sram_halo - 1e-3}]
    foreach row [$db_block getRows] {
        set row_box [$row getBBox]
        if {[um [$row_box xMax]] > $keep_lx && [um [$row_box xMin]] < $keep_ux &&
            [um [$row_box yMax]] > $keep_ly && [um [$row_box yMin]] < $keep_uy} {
            incr intrusions
        }
    }
    foreach cell [$db_block getInsts] {
        if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
        set cell_box [$cell getBBox]
        if {[um [$cell_box xMax]] > $keep_lx && [um [$cell_box xMin]] < $keep_ux &&
            [um [$cell_box yMax]] > $keep_ly && [um [$cell_box yMin]] < $keep_uy} {
            incr intrusions
        }
    }
}
verdict keep_outs [expr {$intrusions == 0}] "$intrusions rows or cells inside SRAM halos"

# ---------------------------------------------------------------- pins
proc expand_ports {text} {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $text -> bus first last]} {
        set ports {}
        for {set bit $first} {$bit <= $last} {incr bit} { lappend ports "$bus\[$bit\]" }
        return $ports
    }
    return [list $text]
}

proc pin_place {name} {
    set bterm [$::db_block findBTerm $name]
    if {$bterm eq "NULL"} { return "" }
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set gaps [list [expr {$x}] west [expr {$::die_width - $x}] east [expr {$y}] south [expr {$::die_height - $y}] north]
    set nearest [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
    return [list $nearest $x $y]
}

set wrong_side {}
set unpaired {}
set control_off {}
set listed {}
set pin_file [open $pin_order_file r]
gets $pin_file
while {[gets $pin_file line] >= 0} {
    lassign [split $line ,] edge group ports partner_ports
    set ports [expand_ports $ports]
    set partners [expand_ports $partner_ports]
    foreach port $ports partner $partners {
        lappend listed $port
        set place [pin_place $port]
        if {$place eq "" || [lindex $place 0] ne $edge} { lappend wrong_side $port; continue }
        if {$group eq "control" && abs([lindex $place 2] - $die_height / 2) > 5} { lappend control_off $port }
        if {$partner ne ""} {
            set other [pin_place $partner]
            if {$other eq "" || abs([lindex $other 1] - [lindex $place 1]) > 1e-4} { lappend unpaired $port }
        }
    }
}
close $pin_file

set all_ports [lmap bterm [$db_block getBTerms] { $bterm getName }]
set unlisted [lmap port $all_ports { if {$port in $listed || $port in {VDD VSS}} continue; set port }]
verdict pin_sides [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] pins off their edge [lrange $wrong_side 0 4]"
verdict pin_list [expr {[llength $unlisted] == 0}] "[llength $unlisted] ports missing from the pin file [lrange $unlisted 0 4]"
verdict clock_pins [expr {[llength $control_off] == 0}] "[llength $control_off] clock and control pins away from mid-height"
verdict pin_offsets [expr {[llength $unpaired] == 0}] "[llength $unpaired] north pins off their south partner's x [lrange $unpaired 0 4]"

# ---------------------------------------------------------------- routing layers
set tech [ord::get_db_tech]
lassign [split $signal_layers -] low_layer high_layer
set low_level  [[$tech findLayer $low_layer] getRoutingLevel]
set high_level [[$tech findLayer $high_layer] getRoutingLevel]
verdict routing_layers [expr {$low_level >= 1 && $high_layer eq "M6"}] "signals on $signal_layers"

set high_pins 0
foreach bterm [$db_block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 6 && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
                incr high_pins
            }
        }
    }
}
set high_wires 0
foreach net [$db_block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != 0 && $op ne "END_DECODE"} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} { incr high_wires; break }
    }
}
verdict signal_top_layer [expr {$high_pins == 0 && $high_wires == 0}] "$high_pins signal pins and $high_wires nets above M6"

# ---------------------------------------------------------------- scan chains
# Chains are followed in the database from each scan_in port through SI and
# QN to the lockup latch, and through the AND gate with scan_en, to
# scan_out.
proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            lappend loads {*}[through_buffers [[$inst findITerm Y] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# Whether a net reaches the named port, through buffers and the A input of
# an AND gate whose B input is scan_en.
proc reaches_port {net name depth} {
    if {$net eq "NULL"} { return 0 }
    if {$name in [lmap bterm [$net getBTerms] { $bterm getName }]} { return 1 }
    if {$depth == 0} { return 0 }
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        set pin [[$load getMTerm] getName]
        set through [expr {[regexp {^BUF} $master] ||
                           ([regexp {^AND2x} $master] && $pin eq "A" &&
                            "scan_en" in [lmap bterm [[[$inst findITerm B] getNet] getBTerms] { $bterm getName }])}]
        if {$through && [reaches_port [[$inst findITerm Y] getNet] $name [expr {$depth - 1}]]} { return 1 }
    }
    return 0
}

proc driven_flop {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            if {[regexp {^BUF} [[$inst getMaster] getName]]} { return [driven_flop [[$inst findITerm A] getNet]] }
            return $inst
        }
    }
    return ""
}

set scan_flops [lmap inst [$db_block getInsts] { if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue; set inst }]
set chained 0
set lengths {}
set crossings {}
set bad_ends {}
set broken {}
for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$db_block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set clocks {}
    set length 0
    set last ""
    set ended 0
    while {$net ne "NULL" && $length <= [llength $scan_flops]} {
        set next ""
        foreach iterm [through_buffers $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} { set next $inst; break }
            if {[string match DLL* $master] && [[$iterm getMTerm] getName] eq "D"} { set next $inst; break }
        }
        if {$next eq ""} break
        set master [[$next getMaster] getName]
        if {[string match DLL* $master]} {
            set ended [reaches_port [[$next findITerm Q] getNet] "scan_out\[$chain\]" 4]
            dict set clocks [clock_source [[$next findITerm CLK] getNet]] 1
            break
        }
        incr length
        set last $next
        dict set clocks [clock_source [[$next findITerm CLK] getNet]] 1
        set net [[$next findITerm QN] getNet]
    }
    if {!$ended} { lappend broken $chain }
    set wanted_clock [expr {$chain < 15 ? "clk_core" : "clk_ring"}]
    if {[dict keys $clocks] ne [list $wanted_clock]} { lappend crossings $chain }
    if {$last ne ""} {
        set source [driven_flop [[$last findITerm D] getNet]]
        set foreign [llength [[[$last findITerm D] getNet] getBTerms]]
        if {$source ne "" && [regexp {^SDF[HL]x} [[$source getMaster] getName]] &&
            [clock_source [[$source findITerm CLK] getNet]] ne [clock_source [[$last findITerm CLK] getNet]]} {
            set foreign 1
        }
        if {$foreign} { lappend bad_ends $chain }
    }
    lappend lengths $length
    incr chained $length
}
set core_lengths [lrange $lengths 0 14]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
verdict scan_chains [expr {[llength $broken] == 0}] "16 chains from scan_in to scan_out, broken: [join $broken { }]"
verdict scan_coverage [expr {$chained == [llength $scan_flops]}] "$chained of [llength $scan_flops] scan flops on a chain"
verdict scan_balance [expr {$spread <= 1}] "core chain lengths [join $core_lengths { }], ring chain [lindex $lengths 15]"
verdict scan_clocks [expr {[llength $crossings] == 0}] "chains off their own clock (0 to 14 clk_core, 15 clk_ring): [join $crossings { }]"
verdict scan_ends [expr {[llength $bad_ends] == 0}] "chains ending on a synchronizer first stage: [join $bad_ends { }]"

# ---------------------------------------------------------------- verdict
if {$failures > 0} {
    error "check_floorplan: $failures checks failed"
}
puts "check_floorplan: all checks passed"
