.. ---------------------------------------------------------------------------
.. r25_release_1_2_900.rst
.. Release 1.2, the 900 MHz grade: make signoff with the release bars
.. ---------------------------------------------------------------------------

===========================================================
R25: release 1.2, 900 MHz grade, make signoff, release bars
===========================================================

A fresh clone of commit 50eb824, with ``build`` linked to an empty folder,
ran ``make signoff SIGNOFF_FLAGS="--release -j 12"`` on signoff 1.6d, from
15:28 to 18:19 (171 minutes, 42.8 GB at the peak on the machine, with the
speed grade 1200's release run R26 beside it from 16:27). It rebuilt
release 1.0's layout as the base, ran the ECO on it, signed off the block,
rebuilt the stack from the block's views, signed it off, ran the own
checks and wrote the release figures. No step was repeated, and make ended
with status 2, from the stack's release verdict alone.

Verdicts
========

::

   base: final DEF sha256 d9e3514296f79ec3..., equal to release 1.0
   eco: 482 cone cells added, 311 dead cells removed
   spares: 15 groups on a grid of 3 x 5 tiles of 48.2 x 58.3 um, worst distance 37.8 um as planned
   SIGNOFF PASS kakapo: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF FAIL kakapo_stack (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, goals, faults
   checks: all passed

The block passed every check with the release bars, frozen (against the
base) and record (19 of 19 figures within 2% of R23's) among them. The
ECO's final DEF (sha256 e238b221a79f5841...) equals release 1.1's (R22),
so the 900 MHz grade of release 1.2 is release 1.1's layout.

The stack failed on ``ir`` alone, under its 'tool:' row, which keeps a
normal run at SIGNOFF OPEN (R23) but does not count at a release. The
'tool:' row was tried again by this run and read R22's figures::

   FAIL  ir           0 of 2 items passed, 1090 s
         fail drop/VDD: 6.5641 % (at most 2), 45.9 mV at u_dec5 (84.672, 1617.84) [open: tool: ...]
         fail drop/VSS: 5.5421 % (at most 2), 38.8 mV at u_dec7 (83.648, 2205.36) [open: tool: ...]

Its voltage file still lists one terminal a copy, at the copy's centre
(``build/signoff_stack/ir/VDD.voltage.csv`` and ``VSS.voltage.csv``)::

   u_dec5,VDD,M1,84.6720,1617.8400,0.654051
   u_dec7,VSS,M1,83.6480,2205.3600,0.038795

``check-stack-ir`` stands in at 1.046% (VDD) and 1.006% (VSS). Every other
check of the stack passed: drc in 6,283 s, levels on the block's PASS
report of the same run, record 16 of 16.

Own checks
==========

Every own check passed in this one run, with R23's figures:

================== ====== ==================================================================
Check              Result Figure
================== ====== ==================================================================
check-scan         pass   16 chains, 824 flops each and 393 on chain 15, exact lengths
check-xprop        pass   every control output and scan_out known after reset, RTL and
                          netlist
check-four-state   pass   9 block, 1 chain and 6 stack tests at 1.111 ns
check-clock-tree   pass   clk_core 248.5 ps and 24.7 ps skew (SS), clk_ring 213.5 ps and
                          16.9 ps
check-layout       pass   SLVT 1.34% of 74,212 cells, ratio 2.0000, utilization 51.23%
check-idle-power   pass   idle 4.7% of full load (1.219 against 26.064 mW, TT)
check-idle-watch   pass   no SRAM or clock gate of an idle copy enabled
check-views        pass   816 arcs a corner, every arc within 1.9 ps of the routed block
check-stack-flat   pass   flat setup +232.4 ps (SS), hold +13.5 ps (FF), 624 boundary
                          slacks within -2.4 to +4.9 ps of the views
check-stack-ir     pass   1.046% (VDD) and 1.006% (VSS), 103.5 mA a copy
check-stack-scan   pass   6,592 flops on chains 0 to 14 and 3,144 on chain 15, exact
check-clock-slew   n/a    no clock-path transition limit in the constraints
================== ====== ==================================================================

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

Every figure equals R22's and R23's. The mutant survivors are the same
(block 7, 12, 21 and 108; stack 4, 11, 14, 23 and 106).

Release figures
===============

``make release-figures`` wrote the worst path of each kind at each level
(``build/release/path_kinds/``) and the base's
(``build/release/path_kinds_base/``). The block's and the stack's files at
SS setup and FF hold in ``func`` equal those of the release 1.1 build in
the development tree, line for line after the header; the README's tables
of release 1.1 therefore stand for release 1.2's 900 MHz grade.
