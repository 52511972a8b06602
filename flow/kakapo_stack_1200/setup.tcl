# ============================================================================
# setup.tcl : kakapo_stack settings for the layout flow, speed grade 1200
# ============================================================================
# The stack of the 1200 grade is the 900 MHz grade's column, built from the
# grade's copies. What differs is set below.

source flow/kakapo_stack/setup.tcl

set func_sdc       constraints/kakapo_stack_1200_func.sdc
set pin_order_file flow/kakapo_stack/pins.csv
set copy_views     build/kakapo_1200/views
