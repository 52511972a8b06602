# ============================================================================
# route.tcl : kakapo_stack, speed grade 1200, as the 900 MHz grade's stack
# ============================================================================

source flow/kakapo_stack/route.tcl
