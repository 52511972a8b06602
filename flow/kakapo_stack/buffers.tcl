# ============================================================================
# buffers.tcl : kakapo_stack spines of the shared control nets
# ============================================================================

# The resets, test_mode and scan_en reach all eight copies. Each gets a
# buffer at its port and a balanced spine in the west strip, so that no copy
# pin hangs on 2 mm of bare wire. The channel and decoded pins are
# registered inside each copy and keep a plain wire to their ports.

# A repeater at least every 200 um keeps the slew at every pin under the
# 320 ps of the libraries. Spans of 300 um gave 525 ps at the slow corner.
foreach port {rst_core_n rst_ring_n test_mode scan_en} {
    set sinks [get_pins -of_objects [get_nets $port] -filter "direction == input"]
    build_spine $port $sinks -cell BUFx12f_ASAP7_75t_L -x 3.0 -max_span 200
}
