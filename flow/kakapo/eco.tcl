# ============================================================================
# eco.tcl : kakapo repair margins on extracted wires
# ============================================================================

# Hold keeps a few picoseconds beyond zero because the stack times the
# copies flat, which read 4 to 6 ps worse inside a block than the block
# alone.
set eco_setup_margin 5
set eco_hold_margin  8
set eco_rounds       3

# Every port that switches gets a buffer of its own at its pin.
set port_buffer_cell BUFx4_ASAP7_75t_L

# ---------------------------------------------------------------- reset inputs
# In shift each reset pin reaches the first flop of its synchronizer through
# its port buffer alone. Its hold is timed from the mean clock arrival, and
# the flow repairs the functional mode only, where these paths carry no hold
# check. Sign-off read up to 10 ps of hold miss there at FF, so three more
# buffers go before each first flop, kept from later repairs.
set reset_hold_buffers 3

proc first_flop_inputs {port} {
    set found {}
    set front [list [[$::db_block findBTerm $port] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV)} $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
                    lappend found "[$inst getName]/D"
                }
            }
        }
        set front $next
    }
    return $found
}

proc block_edits {} {
    foreach port {rst_core_n rst_ring_n} {
        foreach pin [first_flop_inputs $port] {
            for {set count 0} {$count < $::reset_hold_buffers} {incr count} {
                set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L \
                                -load_pins [get_pins [string map {\[ \\[ \] \\]} $pin]] \
                                -buffer_name reset_hold -net_name reset_hold]
                set_dont_touch $buffer
            }
            puts "eco: $::reset_hold_buffers buffers ahead of $pin"
        }
    }
}
