# ============================================================================
# func_eco.tcl : kakapo settings of the functional ECO
# ============================================================================

# The same margins as the routed repair of the base layout.
set func_eco_setup_margin 185
set func_eco_hold_margin  8
