.. ---------------------------------------------------------------------------
.. r32_whole_1200.rst
.. The speed grade 1200 rebuilt whole, and its stack signed off again
.. ---------------------------------------------------------------------------

=====================================================================
R32: the speed grade 1200 rebuilt whole, and its stack judged again
=====================================================================

From a clean checkout of commit 558af29 with an empty build folder,
``make GRADE=1200 signoff SIGNOFF_FLAGS="-j 12"`` ran on signoff 1.6d
from 12:01, on a new machine, to try the stack's 'tool:' row again and
to make the whole stack run that had not been made since the stack's
mutants item was listed. The run was not uninterrupted:

* R33 (``r33_whole_900.rst``) was started beside it at 12:33. At 12:42
  the kernel stopped the stack's sign-off for want of memory (a Python
  process of 9.1 GB), and ``make`` went on to the own checks under both
  runs' load. R32 was stopped at 13:02, in ``check-stack-scan``.
* The stack's sign-off was then run alone on the same build: ``signoff run
  signoff/kakapo_stack_1200.toml --only ir --out
  build/signoff_stack_1200_ir -j 3`` from 13:47 to 13:55, beside R33's
  drc, then ``make GRADE=1200 stack-signoff SIGNOFF_FLAGS="-j 12"`` from
  14:30 to 15:41 (70 minutes) after R33 had ended, and last
  ``check-four-state``, ``check-stack-scan`` and ``check-clock-slew``.

Block
=====

::

   SIGNOFF PASS kakapo_1200: 30 passed; not applicable: frozen, antenna, levels, faults

The final DEF equals R31's (sha256 fca5a68aee3cd245...), and the record
check held all 19 figures of ``runs/signoff.csv``: setup +58.0 ps, hold
+12.5 ps, 88.69 mW, 60,249 synthesized cells, mutants 90.0% and 95.0%,
coverage 100% and 100%.

Stack
=====

::

   SIGNOFF OPEN kakapo_stack_1200 (not signed off): 27 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, goals, faults

The stack built from the block's views, and its sign-off made alone, read
OPEN: every failing item stands in ``signoff/pending``. Setup +95.5 ps,
hold +29.3 ps, 710.02 mW, coverage 98.5% and 97.3%, drc (4,188 s) and lvs
clean, and the record check held 17 figures.

* ``mutants``: the same draw and survivors as R31, 83.3% of all mutants
  caught (25 of 30; survivors 5, 11, 14, 21 and 24) against 85%, and
  control 90.0% (survivors 96 and 107), under the pending row
  ``kakapo_stack_1200:mutants``.
* ``ir``: both the ``--only ir`` run and the whole sign-off read as R31,
  with the same voltage-file lines, one terminal a copy at the copy's
  centre (``u_dec5,VDD,M1,84.6720,1617.8400,0.643729`` and
  ``u_dec7,VSS,M1,83.6480,2205.3600,0.047511``)::

     fail drop/VDD: 8.0387 % (at most 2), 56.3 mV at u_dec5 (84.672, 1617.84) [open: tool: ...]
     fail drop/VSS: 6.7873 % (at most 2), 47.5 mV at u_dec7 (83.648, 2205.36) [open: tool: ...]

  The 'tool:' row stays, and ``check-stack-ir`` stands in.

Own checks
==========

The own checks in the run ran while R33 loaded the machine as well.
``check-scan``, ``check-xprop``, ``check-clock-tree``,
``check-layout-figures``, ``check-idle-power``, ``check-idle-watch``,
``check-views``, ``check-stack-flat`` and ``check-stack-ir`` (1.280% and
1.233%) passed with R31's figures. ``check-four-state`` failed one test
on its time-out::

   FAIL stack test=diversity: no verdict after 73 s, see build/kakapo_1200/checks/four_state/stack_diversity.log
   FAIL stack test=diversity leaf gates: no leaf gate watch line

The stop at 13:02 cut off ``check-stack-scan`` and ``check-clock-slew``.
The three were run again alone on the same build after the stack's
sign-off, from 15:41 to 15:49, and passed: ``check-four-state`` every
test (9 block, 1 chain and 6 stack, ``test=diversity`` in 13 s) with the
leaf gate watch in each, ``check-stack-scan`` every chain exact (6,592
flops on chains 0 to 14 and 3,144 on chain 15), and ``check-clock-slew``
every tree pin within 80 ps, 63.4 ps at worst (SS). The time-out of the
first ``check-four-state`` is the load of two runs side by side, and
stays listed here as that run's miss. ``make release-figures`` was not
run again.
