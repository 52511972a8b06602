# ============================================================================
# scan_chains.tcl : scan stitching by location after global placement
# ============================================================================
# Chains never mix clocks: clk_core flops form the balanced core chains and
# clk_ring flops one chain of their own. Each chain runs from its scan_in pin
# on the south edge to a negative-level lockup latch and an AND gate with
# scan_en before its scan_out pin on the north edge. The gate holds scan_out
# at 0 outside shift, so that no output of the block is unknown after reset
# while the last flop of a chain holds data that no reset clears.

source flow/lib/common.tcl
set_thread_count $env(FLOW_THREADS)
load_stage 2_global_place

set db_block [ord::get_db_block]
set db       [ord::get_db]

# ---------------------------------------------------------------- clock domains
# A clock pin belongs to the port that its net reaches back through clock
# gates and buffers.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc clock_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set flops [dict create clk_core {} clk_ring {}]
set domain_of [dict create]
foreach inst [$db_block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $source]} {
        error "scan chains: [$inst getName] is clocked from '$source', not from a clock port"
    }
    dict lappend flops $source $inst
    dict set domain_of [$inst getName] $source
}

# ---------------------------------------------------------------- synchronizers
# A chain must not end on the first stage of a synchronizer, whose D comes
# straight from a port or from a flop of the other clock.
set first_stages [dict create]
foreach domain {clk_core clk_ring} {
    foreach inst [dict get $flops $domain] {
        set net [[$inst findITerm D] getNet]
        if {$net eq "NULL"} continue
        set foreign [llength [$net getBTerms]]
        set driver [driver_of $net]
        if {$driver ne ""} {
            set source_name [[$driver getInst] getName]
            if {[dict exists $domain_of $source_name] && [dict get $domain_of $source_name] ne $domain} {
                set foreign 1
            }
        }
        if {$foreign} { dict set first_stages [$inst getName] 1 }
    }
}

# ---------------------------------------------------------------- chain order
# Falling-edge flops, if any, lead their chain, so that no rising-edge flop
# hands data to one that captures half a period later.
proc order_by_height {insts} {
    set keyed [lmap inst $insts {
        lassign [$inst getLocation] x y
        list [regexp {^SDFL} [[$inst getMaster] getName]] $y $x $inst
    }]
    set sorted [lsort -real -index 1 $keyed]
    set sorted [lsort -integer -decreasing -index 0 $sorted]
    return [lmap entry $sorted { lindex $entry 3 }]
}

proc move_first_stage_off_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![dict exists $::first_stages [[lindex $chain $index] getName]]} break
    }
    if {$index < 0} { error "scan chains: a chain holds only synchronizer first stages" }
    if {$index == $last} { return $chain }
    set keep [lindex $chain $index]
    return [concat [lreplace $chain $index $index] [list $keep]]
}

# The core flops are cut into vertical bands of equal count, west to east,
# and each band runs south to north.
set core_by_x [lmap entry [lsort -real -index 0 [lmap inst [dict get $flops clk_core] {
    list [lindex [$inst getLocation] 0] $inst
}]] { lindex $entry 1 }]
set core_count [llength $core_by_x]

set chains {}
set start 0
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    set end [expr {($chain + 1) * $core_count / $scan_core_chains}]
    lappend chains [move_first_stage_off_end [order_by_height [lrange $core_by_x $start [expr {$end - 1}]]]]
    set start $end
}
lappend chains [move_first_stage_off_end [order_by_height [dict get $flops clk_ring]]]

# ---------------------------------------------------------------- stitching
proc port_net {name} {
    set bterm [$::db_block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::db_block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::db_block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

set lockup_master [$db findMaster $scan_lockup_master]
set scan_gate_master [$db findMaster $scan_gate_cell]
set scan_en_net [port_net scan_en]
set report [open $build_dir/scan_chains.txt w]
puts $report [format "%-6s %-9s %6s  %-40s %s" chain clock length first last]

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    set clock [dict get $domain_of [[lindex $members 0] getName]]

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $inst QN]
    }

    # The tie cell that held the port low in the netlist is removed, and
    # the lockup latch drives the port.
    set out_net [port_net "scan_out\[$chain\]"]
    set driver [driver_of $out_net]
    if {$driver ne ""} {
        set tie [$driver getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
            error "scan chains: scan_out\[$chain\] is driven by [$tie getName]"
        }
        odb::dbInst_destroy $tie
    }

    set last [lindex $members end]
    set latch [odb::dbInst_create $db_block $lockup_master "scan_lockup_$chain"]
    [$latch findITerm D]   connect $previous
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    [$latch findITerm Q]   connect [odb::dbNet_create $db_block "scan_lockup_${chain}_Q"]
    $latch setLocation {*}[$last getLocation]
    $latch setPlacementStatus PLACED

    set gate [odb::dbInst_create $db_block $scan_gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect [[$latch findITerm Q] getNet]
    [$gate findITerm B] connect $scan_en_net
    [$gate findITerm Y] connect $out_net
    $gate setLocation {*}[$last getLocation]
    $gate setPlacementStatus PLACED

    puts $report [format "%-6d %-9s %6d  %-40s %s" $chain $clock [llength $members] \
                      [[lindex $members 0] getName] [$last getName]]
}
close $report

# The lockup latches and gates join the supply rules of the grid.
global_connect

detailed_placement
save_stage 3_scan_chains
