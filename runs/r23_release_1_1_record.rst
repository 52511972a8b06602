.. ---------------------------------------------------------------------------
.. r23_release_1_1_record.rst
.. Release 1.1 on record: make signoff with --record
.. ---------------------------------------------------------------------------

==================================================
R23: release 1.1 on record, make signoff --record
==================================================

A fresh clone of commit d25c81e, whose design, flow and checks are release
1.1's (2d776bb) with b8fe5e7's scan record path, with ``build`` linked to an
empty folder, ran ``make signoff SIGNOFF_FLAGS="--record -j 8"`` on signoff
1.6d, from 09:19 to 13:22 (243 minutes), and ended with status 0. It rebuilt release 1.0's layout as the base,
ran the ECO on it, signed off the block, rebuilt the stack from the
block's views, signed it off, ran the own checks and wrote the release
figures. No step was repeated. The speed grade 1200's development runs
(R24) shared the machine for most of it, and memory reached 48.0 GB at
11:50, the machine's whole memory, when both stacks' sign-offs and the
grade's block sign-off ran together. No process was lost.

``runs/signoff.csv`` now holds R23's figures of both levels in place of
R20's (commit e380a42).

Verdicts
========

::

   base: final DEF sha256 d9e3514296f79ec3..., equal to release 1.0
   eco: 482 cone cells added, 311 dead cells removed
   SIGNOFF PASS kakapo: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF OPEN kakapo_stack (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, goals, faults, record
   checks: all passed

Both levels' record check was not applicable, because the run wrote the
figures. The block passed every other check, frozen included (698 cells
added, 311 removed, 0 moved). The stack's ``ir`` stayed open under its
'tool:' row, and every other check of the stack passed. Its drc took
9,117 s, against about 6,300 s in R22, on the shared machine.

Every own check passed in this one run, ``check-scan`` and
``check-stack-scan`` among them, which R22 had failed on the chain record's
path (fixed in b8fe5e7):

================== ====== ==================================================================
Check              Result Figure
================== ====== ==================================================================
check-scan         pass   16 chains, 12,753 scan flops, every pattern out after exactly the
                          chain's length, lengths equal to the base's record
check-xprop        pass   every control output and scan_out known after reset, RTL and
                          netlist
check-four-state   pass   9 block and 6 stack tests (the chain bench joined the check
                          after d25c81e, in adb92cf)
check-clock-tree   pass   clk_core 248.5 ps and 24.7 ps skew (SS), clk_ring 213.5 ps and
                          16.9 ps
check-layout       pass   SLVT 1.34%, ratio 2.0000, utilization 51.23%
check-idle-power   pass   idle 4.7% of full load (1.219 against 26.064 mW, TT)
check-idle-watch   pass   no SRAM or clock gate of an idle copy enabled
check-views        pass   816 arcs a corner
check-stack-flat   pass   flat setup +232.4 ps (SS), hold +13.5 ps (FF), 624 boundary
                          slacks within -2.4 to +4.9 ps of the views
check-stack-ir     pass   1.046% (VDD) and 1.006% (VSS), 103.5 mA a copy
check-stack-scan   pass   6,592 flops on chains 0 to 14 and 3,144 on chain 15, exact
check-clock-slew   n/a    no clock-path transition limit in the constraints
================== ====== ==================================================================

Figures
=======

The figures that moved against R20's record are below. The others are
equal.

=================================== ================== ==================
Figure                              R20 (release 1.0)  R23 (release 1.1)
=================================== ================== ==================
kakapo setup slack                  +199.2 ps          +197.1 ps
kakapo hold slack                   +13.0 ps           +13.0 ps
kakapo power (TT, own workload)     72.41 mW           72.42 mW
kakapo synthesized cells            63,090             63,356
kakapo cell area                    11,026.8 um2       11,061.9 um2
kakapo wire length                  769,106 um         773,393 um
kakapo_stack setup slack            +100.9 ps          +100.9 ps
kakapo_stack hold slack             +28.5 ps           +28.5 ps
kakapo_stack power                  579.67 mW          579.75 mW
=================================== ================== ==================

The slack, power and cell figures equal R22's, the release run of the same
design.
