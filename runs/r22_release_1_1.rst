.. ---------------------------------------------------------------------------
.. r22_release_1_1.rst
.. Release 1.1: make signoff with the release bars
.. ---------------------------------------------------------------------------

=================================================
R22: release 1.1, make signoff with release bars
=================================================

A fresh clone of commit 2d776bb, with ``build`` linked to an empty folder,
ran ``make signoff SIGNOFF_FLAGS="--release -j 12"`` on signoff 1.6d (from
05:05 to 08:05, 180 minutes, 35.2 GB at the peak). It rebuilt release
1.0's layout as the base, ran the ECO on it, signed off the block, rebuilt
the stack from the block's new views, signed it off, ran the own checks
and wrote the release figures. No step was repeated, and make ended with
status 2, from the stack's release verdict and two own checks below.

Each level's sign-off inside it is ``signoff run --release``, so the
release bars, under which nothing may be open, judged both levels in the
same run. The project's CI ran beside the stack's drc (06:12 to 06:36, on a
clean clone of the same commit: 9 passed, 0 failed).

A first start of the same run with ``--release --record`` was refused by
the sign-off at each level (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``). It was stopped
and the run started again from an empty folder without ``--record``. Its
``make checks``, left running in the removed folder, failed there within
minutes and wrote its lines at the head of the same log; it touched no file
of the new build. ``runs/signoff.csv`` therefore still holds the figures of
R20 (release 1.0's design), and the release runs' record check held
release 1.1's figures to them: 19 of 19 items at the block and 16 of 16 at
the stack passed, so no main figure moved by more than 2%.

Verdicts
========

::

   SIGNOFF PASS kakapo: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF FAIL kakapo_stack (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, goals, faults
   checks failed: check-scan check-stack-scan

The block passed every check with the release bars, frozen and record
included. The stack failed on ``ir`` alone, under its 'tool:' row, which
keeps a normal run at SIGNOFF OPEN but does not count at a release. The
stack's ``ir`` was tried again and read R20's figures::

   FAIL  ir           0 of 2 items passed, 1490 s
         fail drop/VDD: 6.5641 % (at most 2), 45.9 mV at u_dec5 (84.672, 1617.84) [open: tool: ...]
         fail drop/VSS: 5.5421 % (at most 2), 38.8 mV at u_dec7 (83.648, 2205.36) [open: tool: ...]

Its voltage file (``build/signoff_stack/ir/VDD.voltage.csv`` and
``VSS.voltage.csv``) lists one terminal for each copy, on M1 at the copy's
centre, so the solver attaches each copy's whole current at that point::

   u_dec0,VDD,M1,84.6720,149.0400,0.669396
   u_dec2,VDD,M1,84.6720,736.5600,0.655419
   u_dec5,VDD,M1,84.6720,1617.8400,0.654051
   u_dec7,VDD,M1,84.6720,2205.3600,0.668277
   u_dec5,VSS,M1,83.6480,1617.8400,0.011349
   u_dec7,VSS,M1,83.6480,2205.3600,0.038795

The copies read 0.654 to 0.670 V on VDD by where their centre falls
against the M9 straps. ``check-stack-ir``, which spreads each copy's power
over its M7 pins, stands in at 1.046% (VDD) and 1.006% (VSS).

``check-scan`` and ``check-stack-scan`` failed on one line each::

   FAIL flow record: build/kakapo/scan_chains.txt unreadable: [Errno 2] No such file or directory
   FAIL block chains: block trace has flow record FAIL (left to the block's scan check: ...)

Both read the chains' record from the block's build folder, which a clean
build of release 1.1 does not hold: the ECO keeps the base's chains, and
the record stays in ``build/kakapo_base``. The development tree of R21 still
had a record of release 1.0's own build there, so R21 did not show it.
Commit b8fe5e7 points both checks at the base's record. Run again on R22's
build after that commit, both passed::

   PASS flow record: lengths agree with build/kakapo_base/scan_chains.txt
   check-scan status=0
   PASS block chains: 16 chains traced in kakapo, 393 to 824 flops
   PASS chain 0 shift: pattern out after 6592 shifts, expected 6592
   ... chains 1 to 14 the same
   PASS chain 15 shift: pattern out after 3144 shifts, expected 3144
   check-stack-scan status=0

Every other own check passed in R22.

Base and ECO
============

::

   base: final DEF sha256 d9e3514296f79ec3..., equal to release 1.0
   eco cone: 65 registers, 482 gates, inputs 1 module, 1 port, 334 register
   eco: 482 cone cells added, 311 dead cells removed
   spares: 15 groups on a grid of 3 x 5 tiles of 48.2 x 58.3 um, worst distance 37.8 um as planned
   eco: 195 spare cells placed
   eco: wires of 854 nets laid again
   eco: 0 base cells moved

The ECO's final DEF (sha256 e238b221a79f5841...) equals that of R21's
development build, so the stage repeats exactly. The block's frozen check
against the base::

   PASS  frozen       5 of 5 items passed, 493 s
         note: placement: frozen.except allows 311 changes
   cells_added=698 cells_removed=311 cells_resized=0 cells_moved=0 nets_rerouted=1321

Figures
=======

=================================== ================== ==================
Figure                              kakapo             kakapo_stack
=================================== ================== ==================
setup slack, worst mode and corner  +197.1 ps          +100.9 ps
hold slack, worst mode and corner   +13.0 ps           +28.5 ps
power (TT, own workload)            72.42 mW           579.75 mW
mutants, all / control              90.0% / 95.0%      86.7% / 95.0%
coverage, lines / branches          100.0% / 100.0%    98.5% / 96.8%
IR drop, VDD                        0.71%              6.56% (open)
cells, placed                       74,212             1,716 own
synthesized cells                   63,356             n/a
drc, block and stack                0 violations       0 violations
=================================== ================== ==================

The block's worst setup path is now ``dec_ready`` to
``u_dec_out.dec_data[1]`` (+197.1 ps, against +199.2 ps to ``dec_data[14]``
in R20). The mutant survivors of both levels are R20's (block 7, 12, 21
and 108; stack 4, 11, 14, 23 and 106). The stack's branch coverage fell
from 97.4% to 96.8% with the testbench's new output checks.

Release figures
===============

``make release-figures`` wrote the views against the base's
(``build/release/compare_views.txt``) and the worst path of each kind at
each level (``build/release/path_kinds/``), with the base timed the same
way (``build/release/path_kinds_base/``). Both equal R21's to the last
digit. The abstract and the pin order equal the base's byte for byte, and
the Liberty arcs that moved by more than 2 ps are the decoded output's
only::

   kakapo.lef      equal  0
   kakapo_pins.csv equal  0
   kakapo_ss.lib   moved  540 arcs, 118 moved, +40.67 ps dec_data[4] <- clk_core (cell_fall)
   kakapo_tt.lib   moved  540 arcs, 109 moved, +25.64 ps dec_data[4] <- clk_core (cell_fall)
   kakapo_ff.lib   moved  540 arcs, 107 moved, +17.94 ps dec_data[4] <- clk_core (cell_rise)

The README's release notes give the margin of each kind of path, release
1.0 against 1.1, at both levels. Not run here: a normal sign-off of 2d776bb
with ``--record``, so ``runs/signoff.csv`` keeps R20's figures.
