.. ---------------------------------------------------------------------------
.. r10_stack_signoff.rst
.. The stack laid out again and its full sign-off run
.. ---------------------------------------------------------------------------

===============================================
R10: the stack of eight, full sign-off run
===============================================

The stack was laid out again from the block's views of R09 and run through
the whole sign-off command (``signoff run signoff/kakapo_stack.toml
--record``) on commit 90c8f83 (tree). The run took 106 minutes, 88 of them
in drc on 803 of the die's 4,012 windows. It ended::

   SIGNOFF FAIL kakapo_stack (not signed off): 25 passed; failed: mutants;
   open: ir, electrical; not applicable: frozen, antenna, rebuilt, goals,
   faults, record

This is the timing check of eight stacked instances through the ring: the
copies are timed by the block's Liberty views in both modes at every
corner, with the ring and scan hops between them. Slack passed with setup
+124.1 ps (func, SS) and hold +19.9 ps (FF); shift has +362.1 ps setup.

Lines from the report:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 55 s
   PASS  sdc          23 of 23 items passed, 183 s
   PASS  crossings    6 of 6 items passed, 141 s
   PASS  gatesim      4 of 4 items passed, 304 s
   PASS  coverage     3 of 3 items passed, 915 s
   OPEN  ir           0 of 2 items passed, 1442 s
   PASS  lvs          7 of 7 items passed, 1706 s
   FAIL  mutants      1 of 2 items passed, 1815 s
   PASS  drc          3 of 3 items passed, 6357 s
   PASS  levels       1 of 1 items passed, 0 s

What changed since R08, each from a failing line of R08 or of a run of
single groups on its own output folder:

================= ================================================ ====================================================
Item (R08)        Cause                                            Fix and result (R10)
================= ================================================ ====================================================
slack -521/-588   the stack has no register, so its budgets        budgets from each copy's clock pin plus the block's
ps                counted from the ideal clock                     mean arrival (from the views), hold side +40 ps for
                                                                   the spine's early/late spread: +124.1 / +19.9 ps
sdc               no [[timing.port]] entries                       entries for every port group: pass
exceptions        the crossing bounds match no path at the stack   taken out (they lie inside the copies): pass
crossings         16 reset pins of the copies unlisted             [[crossing]] entries for both modes: pass
gatesim           the bench took ring bytes during reset, which    bytes ignored during reset, the ring checked quiet
                  random starts fill                               after it: pass
coverage          87.6% of branches                                the block's diversity and reset tests and the chain
                                                                   bench as extra benches: 98.5% lines, 97.4% branches
drc               strip via stacks: M7.W.2, V6.S.1-2-3             M7 straps in the strips, M8 pairs every 20 um: 0
                                                                   markers beyond the stock rules in 803 windows
grid (new)        strips and copies three pieces of each net       an M8 pair in the strips lets pdngen carry u_dec0's
                                                                   first straps across: pass
levels            views older than the block's passing run         views of R09: pass
================= ================================================ ====================================================

A first try of this run was stopped after ir: the strips' M7 and M9 straps
formed one via array along the whole column, which the IR solver took as
one point, and a clock spine buffer read 50.6% of drop. The M8 pairs every
20 um replaced it before this run.

Open after the run:

- electrical: 1,626 channel and decoded ports have no buffer of the
  stack's own. A buffer on each would take the stack past its cell limit
  of 100 (it has 90 cells); each port enters a port buffer inside its copy.
- ir: 6.61% (VDD, 46.3 mV at u_dec5) and 5.58% (VSS) against 2%. The
  solver draws each copy's power from its M7 pins on the copy's mid-height
  row (in the current file, the 27 largest M7 currents of each copy end on
  that row), so the figure holds the copies' own M7 drop as well as the
  stack's share, with the current bunched there. The project's
  check-stack-ir spreads each copy's power over the M7 pins where the
  block's own run is fed, and reads the stack's share as 1.05% (VDD) and
  1.01% (VSS) (R11). The row stays open with a 'tool:' reason.
- mutants: 15 of 30 caught (control 17 of 20). The mutants sit in one copy
  each, and the stack bench decoded only workload words, which converge in
  their first round. See R12 for the better test.

The run wrote the stack's figures to ``runs/signoff.csv`` (14 figures).
