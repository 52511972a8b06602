# ============================================================================
# setup.tcl : kakapo_stack settings for the layout flow
# ============================================================================

set design_top     kakapo_stack
set platform_dir   $env(PLATFORM_DIR)
set func_sdc       constraints/kakapo_stack_func.sdc
set pin_order_file flow/kakapo_stack/pins.csv

# ---------------------------------------------------------------- libraries
# The copies bring their own SRAMs, so the stack reads no SRAM view.
set lib_corner     SS
set cell_flavours  {L SL}
set driver_library INVBUF_RVT
set sram_masters   {}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* *_ASAP7_75t_R}

# ---------------------------------------------------------------- copies
set copy_master    kakapo
set copy_views     build/kakapo/views
set copy_count     8

# ---------------------------------------------------------------- floorplan
# 10.368 um is the least common multiple of the site (0.054), the M3 and M4
# pitch (0.036, 0.048) and the M6 and M7 pitch (0.064) above 10 um, so the
# copies keep the block's own track grid.
set strip_width    10.368

# A short margin south and north of the column gives the end pins a routed
# wire, so that they carry parasitics. 2.16 um is a whole number of rows
# and of M4 tracks, so the copies keep their own track grid.
set end_margin     2.16

# ---------------------------------------------------------------- routing
set signal_layers        M2-M6
set pin_layer_vertical   M5
set pin_layer_horizontal M4

# ---------------------------------------------------------------- placement
set tap_master     TAPCELL_ASAP7_75t_L
