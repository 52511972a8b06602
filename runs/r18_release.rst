.. ---------------------------------------------------------------------------
.. r18_release.rst
.. The release runs of both levels on the build of R17
.. ---------------------------------------------------------------------------

===================================
R18: release runs of both levels
===================================

On the clean clone of commit 947e583 and its build from R17, the sign-off
command ran with the release bars on each level, where nothing may be open
(signoff 1.6d)::

   signoff run signoff/kakapo.toml --release --out build/release_kakapo -j 3
   signoff run signoff/kakapo_stack.toml --release --out build/release_stack -j 12

The block's release run was started once the block's sign-off of R17 had
ended, beside R17's stack sign-off, which it pushed out of memory (see R17).
The stack's release run was started once R17's repeated stack sign-off was
past its ir, lvs and mutants items, and ran beside that run's drc. The
machine's memory peaked at 42.7 GB of 47 GB.

Verdicts
========

::

   SIGNOFF PASS kakapo: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL kakapo_stack (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, goals, faults

The block passed every check with the release bars, record included: its
figures equal those that R17 wrote. The stack failed on ir
alone: a release allows nothing open, so the 'tool:' row that keeps R17's
verdict at SIGNOFF OPEN does not count here. Every other check passed,
record included against the figures that R17's stack sign-off wrote, and
its figures equal R17's. The stack is therefore not released as signed
off, and ``check-stack-ir`` (1.05% and 1.01%, R17) stands in for its IR
drop, as ``signoff/pending`` says.

Lines that matter
=================

The block:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 5529 s
   PASS  drc          3 of 3 items passed, 5185 s
   PASS  ir           2 of 2 items passed, 3751 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=72.409 period_ns=1.111 setup_slack_ns=0.19915 hold_slack_ns=0.013016 ...

The stack:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1924 s
         fail drop/VDD: 6.5633 % (at most 2), 45.9 mV at u_dec5 (84.672, 1617.84) [open: tool: ...]
         fail drop/VSS: 5.5416 % (at most 2), 38.8 mV at u_dec7 (83.648, 2205.36) [open: tool: ...]
   PASS  slack        36 of 36 items passed, 61 s
   PASS  mutants      2 of 2 items passed, 2356 s
   PASS  drc          3 of 3 items passed, 7690 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s

The block's release run took 93 minutes at three threads, the stack's 128
minutes at twelve.

Hand-off and picture
====================

In the same clone after these runs, ``make handoff`` wrote the hand-off set
to ``build/handoff/`` in 15 seconds (GDS, abstract, netlist, Liberty and
parasitics at SS, TT and FF, the arrival files, the constraints of
``func`` and ``shift`` and the pin order), and ``make picture`` drew
``doc/layout_routed.png`` again, equal byte for byte to the committed
picture.
