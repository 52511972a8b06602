# ============================================================================
# kakapo_stack_1200_copies.tcl : clock references of the copies, for the
# stack's port budgets, speed grade 1200 (sourced by both modes' constraints)
# ============================================================================
# The stack has no register of its own, so its port budgets count from the
# mean clock arrival at the copies' registers (Kakapo-LDPC specification,
# "Stack"). That arrival is the clock's arrival at the copy's clock pin plus
# the block's own mean arrival behind the pin, which the block's views give
# for each corner in kakapo_CORNER_arrival.tcl, here the views of the speed
# grade 1200. Units are ps.

# The corner of the session: the sign-off's, or the one that a script of
# the project names before it reads the constraints, or SS in the layout
# flow, where the stack has no logic to repair.
if {[info exists ::stack_corner]} {
    set stack_corner $::stack_corner
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
    set stack_corner $::env(SIGNOFF_CORNER)
} else {
    set stack_corner SS
}
source build/kakapo_1200/views/kakapo_[string tolower $stack_corner]_arrival.tcl

# The clock pin of a copy, as a leaf pin. Where the copies are read as their
# netlists (the project's flat timing check), the pin is hierarchical, and
# the first cell pin behind it stands in; the two differ by the wire inside
# the copy.
proc copy_clock_pin {copy clock} {
    set pin [get_pins $copy/$clock]
    if {![get_property $pin is_hierarchical]} { return $pin }
    foreach load [get_pins -of_objects [get_nets $copy/$clock] -filter "direction == input"] {
        if {![get_property $load is_hierarchical]} { return $load }
    }
    error "no cell pin behind $copy/$clock"
}

# A reference pin's early arrival launches an input and its late arrival
# captures, so the derates on the stack's clock spine (5% each way on about
# 400 ps at SS) open a spread between the two that the copy's own hold
# budget does not hold. The stack's hold budgets carry it on top.
set stack_spine_spread 40

# set_copy_budget input|output PORTS COPY CLOCK MAX MIN: the block's budget
# (MAX and MIN from the mean arrival at the copy's registers) as delays from
# the copy's clock pin, the hold side with the spine's spread.
proc set_copy_budget {direction ports copy clock max min} {
    set mean $::kakapo_arrival($clock)
    set pin  [copy_clock_pin $copy $clock]
    set spread $::stack_spine_spread
    if {$direction eq "input"} {
        set_input_delay  -clock $clock -reference_pin $pin -max [expr {$max + $mean}] $ports
        set_input_delay  -clock $clock -reference_pin $pin -min [expr {$min + $mean + $spread}] $ports
    } else {
        set_output_delay -clock $clock -reference_pin $pin -max [expr {$max - $mean}] $ports
        set_output_delay -clock $clock -reference_pin $pin -min [expr {$min - $mean + $spread}] $ports
    }
}
