# ============================================================================
# clock.tcl : kakapo clock trees
# ============================================================================

# ---------------------------------------------------------------- wires
# The trunks run on M5 and M6, whose resistance is well under the
# platform's clock estimate, so the tree is built and timed on M5.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------- trees
# SLVT buffers keep the core tree under its 350 ps insertion limit from the
# mid-height west pins to the far corners. The skew bound keeps the builder
# from spending skew on timing.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
                     -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
                     -max_skew 60
