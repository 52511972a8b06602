# ============================================================================
# clock.tcl : kakapo_stack clock spines
# ============================================================================

# The stack has no register of its own, so the tree builder has nothing to
# balance. Each clock gets a spine instead, which by construction gives
# every copy the same buffers and the same wire. The trunks keep to M5 and
# M6, and the estimate takes M5's resistance for them.
set_routing_layers -clock M5-M6
set_wire_rc -clock -layer M5

foreach port {clk_core clk_ring} {
    set sinks [get_pins -of_objects [get_nets $port] -filter "direction == input"]
    build_spine $port $sinks -cell BUFx12f_ASAP7_75t_SL -x 6.5 -max_span 200
}
