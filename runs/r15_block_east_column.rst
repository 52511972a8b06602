.. ---------------------------------------------------------------------------
.. r15_block_east_column.rst
.. The views' scan_en arc, the overflow belt and the abutted east column
.. ---------------------------------------------------------------------------

================================================
R15: scan_en view arc and global-route overflow
================================================

Two open items of the block, each traced to its cause.

The views' scan_en setup arc
============================

``check-views`` read the views' scan_en setup arc at SS 9.2 ps away from
the block's own timing (R11), against a limit of 10 ps, while every other
arc agreed within 1 ps. The worst scan_en setup endpoint of the routed
block is not a register but the enable of a clock gate::

   Endpoint: u_cg_decide.u_icg (rising clock gating-check end-point clocked by clk_core)
     rebuffer194/Y (BUFx2)      slew 279.87   477.53 ^
     rebuffer201/Y (BUFx2)      slew 271.37   793.10 ^
     load_slew12391/Y (BUFx3)   slew 140.33   973.27 ^
     u_cg_decide.u_icg/SE                     983.69   data arrival

The gate is clocked about 90 ps ahead of the registers, so its enable check
sets the view's arc, and the view is right. The check's block session timed
only register data pins, whose worst was 9.2 ps short of it. Each clock's
endpoints in ``scripts/check_views.tcl`` now include the enable pins of the
gates on that clock (commit 92953be). Neither the scan_en buffers, the
view's clock arrival nor the arc's table was at fault. The scan_en net is
buffered as a chain up to 19 buffers deep rather than a tree (about
1,070 ps at SS), which the shift clock of 100 MHz allows, and it stays so.

The check still fails on a bad input: with the TT view given as the SS
one, ``ch_data[0]`` hold fails by 26.6 ps.

Global-route overflow
=====================

R09's global routing ended with 44 tracks of overflow on 43 gcell edges
(26 on M3, 13 on M5, 5 on M6), none short of real tracks. The router's
per-layer gcell usage puts every one of them in a belt about 15 um wide
west of the east column (x 97 to 112 um): at the top ends of u_ram_sum1's
read and write pin groups (y about 61 and 82), in the shifter band of the
column's gap (y 117 to 123, the tightest), at u_ram_sum2's lower corner
(y 159 to 161) and on M6 in the pin gcells at x 112.3.

The three sum banks share their read and write buses bit for bit
(``sum_wr_data`` reaches every write port, and ``sum_word`` is an AND-OR of
the three read ports). With the east column split at mid-height, u_ram_sum2
sat 63 um above u_ram_sum1, and about 350 of those nets ran 100 to 160 um
along the column and crossed every horizontal cut of the belt, which ran M3
and M5 at 95 to 97% of capacity. Cell density there was 15 to 25%, so
neither density nor padding could help.

The east column now stacks sum0, sum1, sum2 and ch from the south, as the
plan first had it, and the decoded pins use the section north of it
(235 to 286 um), commit f51ec09. A pin channel of 8 um instead of 5 um at
the SRAMs was tried in a trial run (20 tracks on 19 edges) and not kept, as
it costs area and routed worse.

Results
=======

The block ran from synthesis to views with the new floorplan
(``make gds views check-floorplan``, four threads, commit f51ec09; the same
files again in ``build/kakapo`` gave the same DEF and views), followed by
``check-views``. The stack was laid out again from those views, and
``check-stack-flat`` and ``check-stack-ir`` ran on it.

=================================== ================= =================
Figure                              R09 layout        R15 layout
=================================== ================= =================
overflow at the end of global route 44 tracks, 43     9 tracks, 9 edges
                                    edges
global route wire length            986,993 um        938,934 um
setup, SS, end of the flow          +181.0 ps         +199.3 ps
hold, FF, end of the flow           +13.5 ps          +13.5 ps
placed cells                        75,397            73,825
worst view arc, SS / TT / FF        9.2 / 2.3 / 1.0   1.1 / 1.0 / 1.0
                                    ps (old check)    ps
stack port stage, out / in          34.3 / 73.5 ps    40.0 / 73.5 ps
flat stack timing against views     4.9 ps (R11)      4.9 ps, 624 slacks
stack share of IR (own check)       1.05% / 1.01%     1.05% / 1.01%
=================================== ================= =================

On the R09 layout the changed check reads every arc within 1.0 ps. The
remaining 9 overflow tracks lie mostly on M6 at u_ram_sum1's write pins,
all with free tracks, and detailed routing ends with no violation.

The slowest output stage of the stack rose to 40.0 ps (``dec0_data[8]``),
which the 40 ps reserve of R13 only just covered, so the constraints now
reserve 50 ps on outputs (commit 1abaf29). The stack's IR share above was
taken with the block's power of R14, which is the R09 layout's.
