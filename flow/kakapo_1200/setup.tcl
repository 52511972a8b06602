# ============================================================================
# setup.tcl : kakapo block settings for the layout flow, speed grade 1200
# ============================================================================
# The 1200 grade takes the 900 MHz grade's slot: outline, SRAM places, pin
# order, grid and libraries are that grade's. What differs is set below.

source flow/kakapo/setup.tcl

set func_sdc       constraints/kakapo_1200_func.sdc
set pin_order_file flow/kakapo/pins.csv

# ---------------------------------------------------------------- spares
# The spare groups of release 1.1 are placed by the flow, at the end of
# detailed placement (flow/kakapo_1200/spares.tcl).
set place_spares   1
