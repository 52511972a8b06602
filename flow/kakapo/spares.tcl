# ============================================================================
# spares.tcl : kakapo spare gate groups and their spacing
# ============================================================================

# ---------------------------------------------------------------- group
# The kit has no 2:1 mux, so the AO22 serves as one with an inverter of the
# same group on its select. The xp sizes are on the dont_use list.
set spare_cells {
    inv_0    INVx1_ASAP7_75t_L
    inv_1    INVx2_ASAP7_75t_L
    nand2_0  NAND2x1_ASAP7_75t_L
    nand2_1  NAND2x1_ASAP7_75t_L
    nor2_0   NOR2x1_ASAP7_75t_L
    nor2_1   NOR2x1_ASAP7_75t_L
    aoi21    AOI21x1_ASAP7_75t_L
    oai21    OAI21x1_ASAP7_75t_L
    aoi22    AOI22x1_ASAP7_75t_L
    oai22    OAI22x1_ASAP7_75t_L
    mux      AO22x1_ASAP7_75t_L
    flop     SDFHx1_ASAP7_75t_L
}
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_prefix   spare

# Rows that a group is stacked in before legalisation.
set spare_rows     3

# ---------------------------------------------------------------- spacing
# Every point of the standard-cell area lies within spare_reach of a
# group's centre, measured on a grid of spare_sample_step.
set spare_reach       40.0
set spare_sample_step 1.0
