.. ---------------------------------------------------------------------------
.. r02_first_route.rst
.. First clock tree and route of the block
.. ---------------------------------------------------------------------------

============================
R02: first routed block
============================

The placed block of R01, with the RTL fixes of that hour, was taken through
the clock tree, global and detailed routing, the ECO stage and fill. The
tree uses SLVT buffers and clock wires estimated on M5. Repair ran at the
slow and fast corners together.

The sign-off command was then run on timing alone (``--only
slack,electrical,clocks``). Every item passed.

=================================== ============= ==========
Figure                              Flow report   Sign-off
=================================== ============= ==========
setup slack, SS, func               +130.5 ps     +162.2 ps
hold slack, worst corner            +13.4 ps      +11.3 ps
clk_core insertion delay, SS        227.3 ps      219.5 ps
clk_core skew, SS                   18.6 ps       n/a
clock slew at the typical corner    n/a           25.1 ps
placed cells                        73,354        n/a
SLVT share of cells                 0.8%          n/a
router violations                   0             n/a
=================================== ============= ==========

The tree meets the 350 ps insertion and 80 ps skew targets with room, so the
SLVT tree of the plan was kept. The sign-off slack is 30 ps better than the
flow's own report, which reads the global-route parasitics.
