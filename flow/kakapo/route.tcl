# ============================================================================
# route.tcl : kakapo routing layers, capacity and margins
# ============================================================================

# ---------------------------------------------------------------- layers
# Signals route on M2 to M6 and reach the cell pins on M1. Clock trunks keep
# to M5 and M6, where the tree was estimated.
set clock_trunk_layers M5-M6
set route_bottom_layer M2
set route_top_layer    M6

# The platform's capacity cut on every layer.
set route_adjustments {M2-M6 0.25}

# ---------------------------------------------------------------- margins
set route_setup_margin 10
set route_hold_margin  10
set route_setup_floor  -20
