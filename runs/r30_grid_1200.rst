.. ---------------------------------------------------------------------------
.. r30_grid_1200.rst
.. The speed grade 1200's grid below M7
.. ---------------------------------------------------------------------------

=========================================
R30: the speed grade 1200's grid below M7
=========================================

Release 1.2's grade read 0.94% of static drop on VDD and 0.89% on VSS
against the block's 1% share, on the 900 MHz grade's grid (R26, R28). The
grade's grid was reworked below M7 on release 1.2's netlist, in a snapshot
of commit d421e0f and a build folder of its own at 4 threads, so that the
drop could be compared with R26's on the same cells. The script is
``flow/kakapo_1200/pdn.tcl`` of commit ec00d2b.

Cause
=====

The sign-off's ``ir`` on R26's layout (``--only ir``) read::

   drop/VDD  0.94086 % (at most 1), 6.59 mV at u_ram_cns.u_macro (9.44, 228.528)
   drop/VSS  0.88957 % (at most 1), 6.23 mV at hold8031 (107.271, 122.04)

The VSS worst is not an SRAM but the hold buffers at the row ends beside
``u_ram_sum2``'s pin channel, 3.5 um of 18 nm rail from the nearest VSS M5
strap, since the next strap stands in the channel, where no rails run. To
find where the VDD drop falls, the sign-off's layout was solved again with
its grid redrawn by a candidate script, in a scratch session with the same
solver, resistances and instance power, which gave R26's figures to the
digit. The largest current from ``u_ram_cns`` (8.6 mA) loses its 6.59 mV
as below (mV), most of it in the SRAM's M4 bar, the thin M5 straps over the
SRAMs and the M6 run east to the next M7 straps.

====== ==== ============ ==== ==== ==== ====
M4 bar V4   SRAM M5      V5   M6   V6   M7
====== ==== ============ ==== ==== ==== ====
1.48   0.17 2.00         0.32 1.46 0.07 1.09
====== ==== ============ ==== ==== ==== ====

Each change alone was then solved on R26's placement (mV):

==================================== =========== ============
Change                               VDD worst   VSS worst
==================================== =========== ============
none (the 900 MHz grade's grid)      6.59        6.23 (cell)
SRAM M5 straps 0.312 um wide         5.89        6.14 (cell)
SRAM M5 straps every 1.35 um         5.49        6.17 (cell)
core M6 straps 0.544 um wide         5.06        5.99 (cell)
core M5 straps every 2.7 um          6.53        5.69 (SRAM)
the second and third together        4.98        5.90 (cell)
the last three together              4.10        4.41 (SRAM)
==================================== =========== ============

The last three were taken together. Without the finer core M5 the VSS
cells stay at 0.843%, too close to the 0.85% target on a placement that
will change.

Result
======

The grade laid out in full with that grid (release 1.2's netlist) and the
sign-off's ``ir`` on it::

   PASS  ir           2 of 2 items passed, 1244 s
   drop/VDD  0.585 % (at most 1), 4.09 mV at u_ram_cns.u_macro (9.44, 228.528)
   drop/VSS  0.63 % (at most 1), 4.41 mV at u_ram_sum0.u_macro (129.161, 25.248)

======================================= ========================= =========================
Figure                                  900 MHz grade's grid      grade's grid
======================================= ========================= =========================
static drop, VDD                        0.941% at ``u_ram_cns``   0.585% at ``u_ram_cns``
static drop, VSS                        0.890% at row-end cells   0.630% at ``u_ram_sum0``
worst cell, VDD and VSS                 0.743% and 0.890%         0.423% and 0.483%
sign-off setup and hold                 +46.9 and +13.1 ps        +44.7 and +13.2 ps
global route, tracks over derated cap.  20 (22 after repair)      35 (32 after repair)
M5 and M6 capacity                      as 900 MHz grade          12.8% and 11% less
router DRC                              0                         0
abstract and pin order                  release 1.1's             equal byte for byte
======================================= ========================= =========================

Every overflowing gcell edge still had free tracks, and the tightest area
rose from 105% to 107% of the derated capacity. The same run's solve had
been foretold to 0.01 mV by the scratch session.

Not checked here: the sign-off's routing, drc, grid, macros and lvs checks
on this layout (its DRC rests on the router's reports), and the grid on the
netlist with leaf gates, which R31 lays out and signs off. The solver ties
each SRAM's current to the middle of its M4 pin bars, which favours a strap
near a macro's middle, so part of the gain from the finer SRAM straps
belongs to that model, and the SRAM figures remain estimates.
