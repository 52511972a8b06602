.. ---------------------------------------------------------------------------
.. r20_clean_signoff.rst
.. One whole make signoff of commit cd7d510 from a clean checkout
.. ---------------------------------------------------------------------------

==============================================
R20: make signoff of cd7d510, uninterrupted
==============================================

A fresh clone of commit cd7d510, with ``build`` linked to an empty folder,
ran ``make signoff SIGNOFF_FLAGS="--record -j 12"`` on signoff 1.6d, with
nothing else on the machine (166 minutes wall time, 34 GB at the peak).
It rebuilt the block from synthesis to GDS and views, signed it off,
rebuilt the stack from the views, signed it off, and ran the own checks,
``check-idle-watch`` among them. No step was repeated. Make ended with
status 0.

Verdicts
========

::

   SIGNOFF PASS kakapo: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN kakapo_stack (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, goals, faults, record
   checks: all passed

The stack's ir was tried again and read R16's and R17's figures to the
last digit, under its 'tool:' row::

   OPEN  ir           0 of 2 items passed, 1556 s
         fail drop/VDD: 6.5633 % (at most 2), 45.9 mV at u_dec5 (84.672, 1617.84) [open: tool: ...]
         fail drop/VSS: 5.5416 % (at most 2), 38.8 mV at u_dec7 (83.648, 2205.36) [open: tool: ...]

The own check that stands in for it::

   PASS drop/VDD: 1.045 % (at most 2), 7.32 mV at u_dec5 V7 (154.872, 1480.960); 6950 nodes, 1728 V7 arrays, 2124 bump points, 103.4 mA a copy
   PASS drop/VSS: 1.006 % (at most 2), 7.04 mV at u_dec6 V7 (13.448, 2034.720); 6406 nodes, 1512 V7 arrays, 2124 bump points, 103.4 mA a copy

The stack's mutants kept R17's survivors (4, 11, 14, 23 and control 106),
each under its own key in ``signoff/pending``. The sign-off noted that it
did not try them for differences that no output uses, since the design is
too large. ``check-idle-watch`` fails on 11, 14 and 106 (R19), outside the
sign-off's benches.

Figures
=======

=================================== ================== ==================
Figure                              kakapo             kakapo_stack
=================================== ================== ==================
setup slack, worst mode and corner  +199.2 ps          +100.9 ps
hold slack, worst mode and corner   +13.0 ps           +28.5 ps
power (TT, own workload)            72.41 mW           579.67 mW
mutants, all / control              90.0% / 95.0%      86.7% / 95.0%
coverage, lines / branches          100.0% / 100.0%    98.5% / 97.4%
IR drop, VDD                        0.71%              6.56% (open)
drc windows judged                  90 of 450          803 of 4012
cells, placed                       73,825             1,716 own
die area                            43,147 um2         394,635 um2
=================================== ================== ==================

Every block figure and every own-check line equals R17's, and
``runs/signoff.csv`` was rewritten with the same values. The stack's
branch coverage moved from 96.8% to 97.4% with the testbench's idle
bookkeeping. The stack's drc took 6,310 s of its sign-off.
