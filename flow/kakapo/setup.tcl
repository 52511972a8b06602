# ============================================================================
# setup.tcl : kakapo block settings for the layout flow
# ============================================================================

set design_top     kakapo
set platform_dir   $env(PLATFORM_DIR)
set func_sdc       constraints/kakapo_func.sdc
set pin_order_file flow/kakapo/pins.csv

# ---------------------------------------------------------------- libraries
# Setup is judged at the slow corner. LVT and SLVT are mixed, and the RVT
# buffer library is read only for the port driver of the constraints.
set lib_corner     SS
set cell_flavours  {L SL}
set driver_library INVBUF_RVT
set sram_masters   {fakeram_256x128 fakeram7_64x256 fakeram_256x64}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* *_ASAP7_75t_R}

# ---------------------------------------------------------------- floorplan
# The outline was fixed at RTL freeze from 47% utilization of the first
# synthesis, so later netlists no longer size it.
set die_width          146.88
set die_height         293.76
set core_margin        1.08

# The SRAM pins face the logic, so the halo on that side is a channel wide
# enough for pin access and a few hold buffers at each input.
set sram_pin_channel   5.0
set sram_halo          1.08

# ---------------------------------------------------------------- routing
set signal_layers      M2-M6
set pin_layer_vertical   M5
set pin_layer_horizontal M4

# ---------------------------------------------------------------- placement
set tap_master         TAPCELL_ASAP7_75t_L
set tap_distance       25
set place_density      0.42

# ---------------------------------------------------------------- scan
set scan_core_chains   15
set scan_lockup_master DLLx1_ASAP7_75t_L
set scan_gate_cell     AND2x2_ASAP7_75t_L
