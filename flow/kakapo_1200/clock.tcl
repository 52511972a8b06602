# ============================================================================
# clock.tcl : speed grade 1200 clock trees, root and leaf gates
# ============================================================================

set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# ---------------------------------------------------------------- root gates
# Every clock gate of the RTL hangs straight on a clock port. The gates are
# stacked in two columns from the row of their port's pin, at the west edge
# of the core in the gap of the SRAM column, so that each gated branch
# starts at the root.
set core_lx       [expr {double([[$db_block getCoreArea] xMin]) / $dbu}]
set gate_column_x [expr {$core_lx + 1.0}]
set gate_step_x   1.134
set row_height    0.27

foreach port {clk_core clk_ring} {
    set bterm  [$db_block findBTerm $port]
    set pin_y  [expr {double([[$bterm getBBox] yCenter]) / $dbu}]
    set gates  {}
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend gates $inst
        }
    }
    set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]

    # clk_core gates stack north of its pin and clk_ring gates south of
    # theirs, since the clk_ring pin lies just below the clk_core pin.
    set direction [expr {$port eq "clk_core" ? 1 : -1}]
    set index 0
    foreach gate $gates {
        set x [expr {$gate_column_x + ($index % 2) * $gate_step_x}]
        set y [expr {$pin_y + $direction * ($index / 2) * $row_height}]
        place_inst -name [$gate getName] -location [list $x $y] -status PLACED
        incr index
    }
    puts [format "root gates of %-8s %2d beside the pin at y %.2f um" $port [llength $gates] $pin_y]
}

detailed_placement
foreach inst [$db_block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { $inst setPlacementStatus FIRM }
}

# ---------------------------------------------------------------- SRAM clocks
# The tree builder would give the SRAMs a tree of their own, clocked far
# ahead of the registers. Each SRAM clock pin gets a buffer in the pin
# channel instead, and the buffers are marked as leaves of the register
# tree, so that the builder brings a branch of the free-running tree to
# every SRAM.
set srams {}
foreach inst [$db_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin     [$inst findITerm clk]
    set pin_box [$pin getBBox]
    set box     [$inst getBBox]
    set side    [expr {[$pin_box xCenter] - [$box xMin] < [$box xMax] - [$pin_box xCenter] ? -1 : 1}]
    set x [expr {double([$pin_box xCenter]) / $dbu + $side * 2.0}]
    set y [expr {double([$pin_box yCenter]) / $dbu}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins [$inst getName]/clk] \
                  -location [list $x $y] -buffer_name sram_clock -net_name sram_clock
    lappend srams $inst
}
detailed_placement

proc sram_buffer {sram} {
    return [[driver_of [[$sram findITerm clk] getNet]] getInst]
}
set_cts_config -leaf_gates [lmap sram $srams { [sram_buffer $sram] getName }]

# ---------------------------------------------------------------- leaf gates
# A gate that drives a small register group beside it drives the group's
# clock pins itself: the builder ends the tree at its clock pin and counts
# the time behind it, rather than adding a buffer after each gate. Gates
# with larger groups get a tree below them.
set leaf_group_limit 24
set leaf_gates {}
foreach inst [$db_block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {[llength [$clock_net getBTerms]]} continue
    set group [llength [[[$inst findITerm GCLK] getNet] getITerms]]
    if {$group - 1 <= $leaf_group_limit} { lappend leaf_gates [$inst getName] }
}
set_cts_config -leaf_gates $leaf_gates
puts [format "leaf gates marked as tree leaves: %d" [llength $leaf_gates]]

# ---------------------------------------------------------------- wires
# The trunks run on M5 and M6, whose resistance is well under the
# platform's clock estimate, so the tree is built and timed on M5. Leaf nets
# keep the signal layers to reach the register pins.
set_routing_layers -clock M5-M6
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------- trees
# SLVT buffers keep the core tree under its 350 ps insertion limit from the
# mid-height west pins to the far corners. The skew bound keeps the builder
# from spending skew on timing and leaves half of the 80 ps limit for
# routing and the SRAM leaves.
#
# The builder aims at the constraints' 80 ps clock-path limit unless told
# otherwise, and at that aim it used fewer, slower buffers: the registers'
# mean arrival rose to 228.9 ps at SS, and the stack's output budgets from
# the copies' clock pins (325 ps less that arrival) fell under the 100 ps
# that the sign-off takes as the least output delay. Aimed at 60 ps, the
# tree brings the mean arrival to 218.5 ps.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
                     -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
                     -max_skew 40 -max_slew 60

# ---------------------------------------------------------------- root buffers
# The builder leaves each root buffer among its first branches, up to 37 um
# from the pin, and the port's driver model then reaches 90 ps at SS on that
# wire, over the clock transition limit. Each root buffer is moved beside
# its pin, so the long wire hangs on the buffer's output instead.
foreach port {clk_core clk_ring} {
    set bterm [$db_block findBTerm $port]
    set pin_y [expr {double([[$bterm getBBox] yCenter]) / $dbu}]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        place_inst -name [$inst getName] -location [list [expr {$core_lx + 3.5}] $pin_y] -status PLACED
        puts [format "root buffer %-20s beside the %s pin at y %.2f um" [$inst getName] $port $pin_y]
    }
}
detailed_placement

# ---------------------------------------------------------------- SRAM arrival
# The SRAMs trail the register mean by 15 to 30 ps, so their 50 ps of hold
# takes buffers at their inputs. Moving their buffers up the tree to clock
# them early was tried and loaded the free-running trunk, whose registers
# then trailed the gated ones by 40 ps and broke hold from the reset pins in
# shift. The tree stands from here on, which the arrival helpers of the
# constraints need to know.
set ::clock_tree_built 1
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk_core]
foreach sram $srams {
    set pin [get_pins [$sram getName]/clk]
    puts [format "SRAM clock %-24s at %6.1f ps, register mean %6.1f ps" \
              [$sram getName] [get_property $pin arrival_max_rise] $register_mean]
}

# ---------------------------------------------------------------- repair margins
# Hold is padded beyond zero because the routed and extracted wires, and the
# flat timing of the stack, read a few picoseconds worse than the estimate.
set tree_setup_margin 20
set tree_hold_margin  15
