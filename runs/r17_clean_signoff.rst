.. ---------------------------------------------------------------------------
.. r17_clean_signoff.rst
.. The release candidate's make signoff from a clean checkout
.. ---------------------------------------------------------------------------

=================================================
R17: make signoff of the release candidate
=================================================

A fresh clone of commit 947e583, with ``build`` linked to an empty folder,
ran ``make signoff SIGNOFF_FLAGS="--record -j 12"`` on signoff 1.6d. The
commit differs from R16's only in ``signoff/pending`` (the stack's mutants
row replaced by one row for each survivor) and in documents.

The block's layout, views and sign-off repeated R16 to the last figure. The
stack's layout and own checks repeated it as well. The stack's sign-off,
however, was killed by the kernel for lack of memory 16 minutes in, after
coverage, while ir, lvs, mutants and drc were starting::

   make[1]: *** [Makefile:542: stack-signoff] Killed

A release run of the block (R18) had been started beside it, at three
threads, on the same build. The two runs together asked for more than the
machine's 47 GB. Make went on to the own checks, which all passed, and
ended with an error. The stack's sign-off then ran again on the same
build and the same commit (``make stack-signoff SIGNOFF_FLAGS="--record
-j 12"``, 134 minutes, the last 40 of them beside the stack's release run
of R18).

Verdicts
========

::

   SIGNOFF PASS kakapo: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN kakapo_stack (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, goals, faults, record
   checks: all passed

The stack's mutants now pass with no pending row over them, and its only
miss is ir, under the 'tool:' row, with R16's figures to the last digit::

   OPEN  ir           0 of 2 items passed, 1607 s
         fail drop/VDD: 6.5633 % (at most 2), 45.9 mV at u_dec5 (84.672, 1617.84) [open: tool: ...]
         fail drop/VSS: 5.5416 % (at most 2), 38.8 mV at u_dec7 (83.648, 2205.36) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 1960 s
         note: all: 86.7% by the design's own bench alone, which is what binds at a release
         note: control: 95.0% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 8037 s
         note: the deck ran on 803 of the die's 4012 windows; --seed draws others

The survivors are R16's (4, 11, 14 and 23 of all, 106 of control), each
under its own key in ``signoff/pending``.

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
IR drop, VDD                        0.71%              6.56% (open)
drc windows judged                  90 of 450          803 of 4012
cells, placed                       73,825             1,716 own
die area                            43,147 um2         394,640 um2
=================================== ================== ==================

The block's figures from its report: clock latency 227.0 ps (mean, SS),
clock skew 24.6 ps, skew at the port registers 15.8 ps, clock slew
28.7 ps, IR drop 0.71% (4.97 mV), power 72.41 mW of which 46.69 mW are the
SRAMs' (estimates), 0 router violations and 0 DRC violations in the 90
windows judged. The own checks read the same lines as in R16.

Memory
======

A stack sign-off run must have the machine to itself, or at most a run
that holds little memory: its ir, lvs, mutants and drc items start
together.
