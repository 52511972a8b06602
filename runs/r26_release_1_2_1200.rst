.. ---------------------------------------------------------------------------
.. r26_release_1_2_1200.rst
.. Release 1.2, the speed grade 1200: make signoff with the release bars
.. ---------------------------------------------------------------------------

==================================================================
R26: release 1.2, speed grade 1200, make signoff, release bars
==================================================================

A fresh clone of commit 50eb824, with ``build`` linked to an empty folder,
ran ``make GRADE=1200 signoff SIGNOFF_FLAGS="--release -j 12"`` on signoff
1.6d, from 16:27 to 19:23 (176 minutes; 42.8 GB at the peak on the
machine at 17:35), beside the 900 MHz grade's release
run R25 until 18:19 and the whole normal sign-off of the grade's stack
(R27) from 18:28. It
synthesized the block at 833 ps, laid it out in full with the spare groups
placed by the flow, signed it off, built the stack from the block's views,
signed it off, ran the own checks and wrote the release figures. No step
was repeated, and make ended with status 2, from the stack's release
verdict alone.

Verdicts
========

::

   synthesized_cells               63424
   SIGNOFF PASS kakapo_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL kakapo_stack_1200 (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, goals, faults
   checks: all passed

The block passed every check with the release bars, the rebuilt check
among them (its abstract and pin order equal ``views/kakapo.lef`` and
``views/kakapo_pins.csv``, release 1.1's, byte for byte, and its Liberty,
arrivals and view constraints equal ``views/kakapo_1200/``), and record
(19 of 19 figures within 2% of R24's). Its final DEF equals that of R24's
development build (sha256 edf8dd61d453f624...), and so does the stack's
(16388dddfdfc0d01...), so the flow repeats exactly at 8 threads.

The stack failed on ``ir`` alone, under its 'tool:' row, which does not
count at a release. The row was tried again by this run and read R24's
figures::

   FAIL  ir           0 of 2 items passed, 1437 s
         fail drop/VDD: 8.6153 % (at most 2), 60.3 mV at u_dec5 (84.672, 1617.84) [open: tool: ...]
         fail drop/VSS: 7.274 % (at most 2), 50.9 mV at u_dec7 (83.648, 2205.36) [open: tool: ...]

Its voltage file lists one terminal a copy, at the copy's centre
(``build/signoff_stack_1200/ir/VDD.voltage.csv`` and ``VSS.voltage.csv``)::

   u_dec5,VDD,M1,84.6720,1617.8400,0.639693
   u_dec7,VSS,M1,83.6480,2205.3600,0.050918

``check-stack-ir`` stands in (below). Every other check of the stack
passed: drc in 6,053 s, levels on the block's PASS report of the same run,
record 17 of 17 (R24's figures).

Own checks
==========

Every own check passed in this one run, on the grade's builds and with
R24's figures:

================== ====== ==================================================================
Check              Result Figure
================== ====== ==================================================================
check-scan         pass   16 chains, 824 flops each and 393 on chain 15, exact lengths
check-xprop        pass   every control output and scan_out known after reset, RTL and
                          netlist
check-four-state   pass   9 block, 1 chain and 6 stack tests at 0.833 ns
check-clock-tree   pass   clk_core 262.7 ps and 35.6 ps skew (SS), clk_ring 225.8 ps and
                          18.2 ps; 26.7 to 29.0 ps of core skew at TT and FF
check-layout       pass   SLVT 2.49% of 75,652 cells, ratio 2.0000, utilization 51.49%
check-idle-power   pass   idle 4.9% of full load (1.637 against 33.631 mW, TT)
check-idle-watch   pass   no SRAM or clock gate of an idle copy enabled
check-views        pass   816 arcs a corner, every arc within 1.0 ps of the routed block
check-stack-flat   pass   flat setup +47.3 ps (SS), hold +13.5 ps (FF), 624 boundary
                          slacks within -1.5 to +5.3 ps of the views
check-stack-ir     pass   1.372% (VDD) and 1.321% (VSS), 135.8 mA a copy
check-stack-scan   pass   6,592 flops on chains 0 to 14 and 3,144 on chain 15, exact
check-clock-slew   n/a    no clock-path transition limit in the grade's constraints
================== ====== ==================================================================

Figures
=======

=================================== ================== ==================
Figure                              kakapo_1200        kakapo_stack_1200
=================================== ================== ==================
setup slack, worst mode and corner  +46.9 ps           +80.0 ps
hold slack, worst mode and corner   +13.1 ps           +24.7 ps
power (TT, own workload)            95.05 mW           760.9 mW
mutants, all / control              90.0% / 95.0%      86.7% / 95.0%
coverage, lines / branches          100.0% / 100.0%    98.5% / 96.8%
IR drop, VDD / VSS                  0.94% / 0.89%      8.62% / 7.27% (open)
cells, placed                       75,652             1,716 own
synthesized cells                   63,424             n/a
drc, block and stack                0 violations       0 violations
=================================== ================== ==================

Every figure equals R24's. The block's worst setup path is ``dec_ready`` to
``u_dec_out.dec_data[1]``, and the stack's ``dec4_ready`` to
``u_dec4/dec_ready``. The mutant survivors are those of the 900 MHz grade
(block 7, 12, 21 and 108; stack 4, 11, 14, 23 and 106).

Release figures
===============

``make GRADE=1200 release-figures`` wrote the views against release 1.1's
committed views (``build/release_1200/compare_views.txt``) and the worst
path of each kind at each level (``build/release_1200/path_kinds/``).
The abstract and the pin order equal release 1.1's byte for byte. The
grade's Liberty views differ from release 1.1's in almost every arc, as a
view of another layout at another clock must (536, 529 and 525 of 540 arcs
moved beyond 2 ps at SS, TT and FF), and the comparison says so in its
last line (``FAIL views: lines, pin attributes or arcs differ``), which
make takes as a report, not an error, as in R22 and R25. The path files of
both levels at SS setup and FF hold, in both modes, equal R24's line for
line after the header; section 5 of the README lists them beside the
900 MHz grade's.
