.. ---------------------------------------------------------------------------
.. r16_clean_signoff.rst
.. The first whole make signoff from a clean checkout
.. ---------------------------------------------------------------------------

==============================================
R16: make signoff from a clean checkout
==============================================

A fresh clone of commit c715fcb, with ``build`` linked to an empty folder,
ran ``make signoff SIGNOFF_FLAGS="--record -j 12"`` (139 minutes wall
time on 15 cores, signoff 1.6d). It rebuilt the block from synthesis to
GDS and views, signed it off, rebuilt the stack from the views, signed it
off, and ran the project's own checks. Make ended with an error, since the
stack's sign-off failed.

Verdicts
========

::

   SIGNOFF PASS kakapo: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF FAIL kakapo_stack (not signed off): 26 passed; failed: mutants; open: ir; not applicable: frozen, antenna, rebuilt, goals, faults, record
   checks: all passed

The stack failed on one item only: its mutants reached 86.7% of all and
95.0% of control mutants, above the bars of 85% and 70%, and sign-off
asked for the pending row that still held them to go::

   FAIL  mutants      2 of 3 items passed, 1584 s
         fail pending/*: nothing fails under the pending row kakapo_stack:mutants: remove the row

ir stayed open under its 'tool:' row, with the block's power of this run
(72.41 mW a copy)::

   OPEN  ir           0 of 2 items passed, 1158 s
         fail drop/VDD: 6.5633 % (at most 2), 45.9 mV at u_dec5 (84.672, 1617.84)
         fail drop/VSS: 5.5416 % (at most 2), 38.8 mV at u_dec7 (83.648, 2205.36)

Figures
=======

=================================== ================== ==================
Figure                              kakapo             kakapo_stack
=================================== ================== ==================
setup slack, worst mode and corner  +199.2 ps          +100.9 ps
hold slack, worst mode and corner   +13.0 ps           +28.5 ps
power (TT, own workload)            72.41 mW           579.67 mW
mutants, all / control              90.0% / 95.0%      86.7% / 95.0%
coverage, lines / branches          100.0% / 100.0%    98.5% / 96.8%
drc windows judged                  90 of 450          803 of 4012
cells, placed (block flow)          73,825             1,716 own
die area                            43,147 um2         394,640 um2
=================================== ================== ==================

The stack's slack is its own: the copies timed by the block's views, with
the port buffers and the hops between copies, in both modes.

Stack survivors
===============

Survivors 4, 11, 14 and 23 of all mutants and 106 of control mutants
changed no output of the stack bench. Each stands in ``signoff/pending``
under its own key with its reason. Three of them (11, 14 and 106) change
only SRAM and clock gate activity; an assertion on the copies' SRAM and
gate enables against the access schedule of the specification would see
them, and the stack bench has none yet. Survivor 23 (a message bit of one
lane of copy 5) is corrected by the decoder on every word that the stack
bench gives that copy.

Own checks
==========

All passed. The lines that carry the figures:

.. code-block:: text

   PASS FF views: 816 arcs compared at 10 ps transition and 23.04 fF load, delay arcs derated by 1.05
   PASS SS func flat setup: worst slack 239.57983398437497 ps
   PASS FF func flat hold: worst slack 13.49945068359375 ps
   PASS drop/VDD: 1.045 % (at most 2), 7.32 mV at u_dec5 V7 (154.872, 1480.960); 6950 nodes, 1728 V7 arrays, 2124 bump points, 103.4 mA a copy
   PASS drop/VSS: 1.006 % (at most 2), 7.04 mV at u_dec6 V7 (13.448, 2034.720); 6406 nodes, 1512 V7 arrays, 2124 bump points, 103.4 mA a copy
   PASS idle power: 4.7% of full load (idle 1.215 mW, workload 26.055 mW, standard cells at TT), limit 15%
   PASS utilization: 51.14% (cells 11026.8, taps 118.7, 9 macros 10437.8 over core 42200.4 um2), start 47%, band 5 points

check-views differed from the block's own timing by at most 1.1 ps; the
flat check of the stack's 624 slacks differed from the views' by -2.4 to
+4.9 ps. check-clock-slew reported N/A at each corner, since the
constraints set no clock-path transition limit for it to compare.

What followed
=============

The pending row of the stack's mutants was removed and each survivor
given its own row (commit e99d805). The clean clone's build folder was
emptied for the next clean run, so this run's reports are kept only as
the lines above, taken from its log.
