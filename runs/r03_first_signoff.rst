.. ---------------------------------------------------------------------------
.. r03_first_signoff.rst
.. First full sign-off run of the block
.. ---------------------------------------------------------------------------

============================
R03: first full sign-off
============================

The whole sign-off command was run on the routed block of 00:14 (working
tree of commit 7809d07). It ended SIGNOFF FAIL with these items open.

============ ====================================================================== ======================================================
Check        Report line                                                            Cause and fix
============ ====================================================================== ======================================================
bench        nothing fails under the pending row kakapo:bench:test=reset_core       The output reset was fixed; the rows were removed.
mutants      83.333 % (at least 85), 25 of 30 caught                                A channel-noise word was added (R04).
rtl          4 of 12762 registers' next states differ from the RTL                  The layout predates the output reset fix of dec_out.
structure    25 latches not listed under [[allow]] what = "latch"                   Scan and ring lockup latches listed with their reason.
crossings    1103 crossings with no [[crossing]] entry                              Schemes listed; the reset bypass rebuilt (below).
ir           drop/VDD 2.1146 % (at most 1), 14.8 mV at u_ram_snp.u_macro            Open: the grid between the M7 feed points is too weak.
record       runs/signoff.csv has no row for kakapo                                 Recorded from the reference run.
============ ====================================================================== ======================================================

Every other check passed: design, coverage, gatesim, size, equivalence,
placement, macros, grid, routing, power (73.2 mW), DRC, LVS, corners,
parasitics, slack (setup +140.1 ps, hold +13.0 ps), clocks (latency
224 ps, skew 26 ps), electrical, sdc, constrained, exceptions and goals.

The crossing check found the raw ``rst_core_n`` at 792 core flops.
Synthesis had written the reset bypass multiplexer in its consensus form
and merged it into the flops' reset logic, so the pin stayed on a gate input
with ``test_mode`` at 0. The bypass is now an inverter and an AND-OR cell
instantiated in the synchronizer, kept through synthesis, so the pin is
blocked inside one AND term in functional mode.
