# ============================================================================
# route.tcl : kakapo_stack routing layers and margins
# ============================================================================

# ---------------------------------------------------------------- layers
# Signals stay on M2 to M6 in the strips. The spines keep to M5 and M6,
# whose resistance is a third of M2's.
set clock_trunk_layers M5-M6
set route_bottom_layer M2
set route_top_layer    M6

set route_adjustments {M2-M6 0.25}
