# ============================================================================
# stack_spine.tcl : balanced buffer trees along a column of copies
# ============================================================================

# A spine feeds one pin of every copy from a port on the west edge. The
# copies' pins are paired from south to north, and each pair, then each pair
# of pairs, gets a buffer midway between them, so that every copy sees the
# same number of buffers and the same length of wire. A branch longer than
# max_span gets repeaters, the same on each side.

proc spine_y {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [expr {double([$box yCenter]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc port_y {port} {
    set box [[[ord::get_db_block] findBTerm $port] getBBox]
    return [expr {double([$box yCenter]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc spine_buffer {cell pins x y name} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
                              -buffer_name $name -net_name ${name}_net]
    return [get_pins [get_full_name $buffer]/A]
}

# Repeaters between a branch buffer at from_y and the buffer input at to_y,
# placed from the far end back, evenly along the branch.
proc spine_repeaters {cell pin x from_y to_y max_span name} {
    set length [expr {abs($to_y - $from_y)}]
    set pieces [expr {int(ceil($length / $max_span - 1e-6))}]
    for {set piece 1} {$piece < $pieces} {incr piece} {
        set y [expr {$to_y + ($from_y - $to_y) * double($piece) / $pieces}]
        set pin [spine_buffer $cell $pin $x $y ${name}_r$piece]
    }
    return $pin
}

proc build_spine {port sinks args} {
    array set option [dict merge {-max_span 300 -x 5.0} $args]
    set cell     $option(-cell)
    set x        $option(-x)
    set max_span $option(-max_span)
    set name     spine_$port

    # Nodes are {input_pin y}, one for each copy pin to begin with.
    set nodes {}
    foreach pin [lsort -command {apply {{a b} {expr {[spine_y $a] < [spine_y $b] ? -1 : 1}}}} $sinks] {
        lappend nodes [list $pin [spine_y $pin]]
    }
    if {[llength $nodes] & ([llength $nodes] - 1)} {
        error "spine: $port has [llength $nodes] sinks, not a power of two"
    }

    # The last pair meets at the port, whose buffer is the root.
    set port_y [port_y $port]
    set level 0
    while {[llength $nodes] > 1} {
        set parents {}
        foreach {low high} $nodes {
            lassign $low  low_pin  low_y
            lassign $high high_pin high_y
            if {[llength $nodes] == 2} {
                set y $port_y
                set node_x 1.0
                set branch ${name}_port
            } else {
                set y [expr {($low_y + $high_y) / 2}]
                set node_x $x
                set branch "${name}_l${level}_[llength $parents]"
            }
            set low_pin  [spine_repeaters $cell $low_pin  $x $y $low_y  $max_span ${branch}_s]
            set high_pin [spine_repeaters $cell $high_pin $x $y $high_y $max_span ${branch}_n]
            lappend parents [list [spine_buffer $cell [list $low_pin $high_pin] $node_x $y $branch] $y]
        }
        set nodes $parents
        incr level
    }
}
