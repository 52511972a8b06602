.. ---------------------------------------------------------------------------
.. r31_record_1200.rst
.. The rebuilt speed grade 1200 on record, both levels
.. ---------------------------------------------------------------------------

========================================================
R31: the rebuilt speed grade 1200 on record, both levels
========================================================

From a clean checkout of commit 7bb1d66 with an empty build folder, one
``make GRADE=1200 signoff SIGNOFF_FLAGS="--record -j 12"`` ran on signoff
1.6d from 00:48 to 03:13 (145 minutes; 36.6 GB at the peak). It
synthesized the grade's RTL with its 264 leaf gates, laid the block out in
full with its own tree and grid at 8 threads, signed it off with
``--record``, built the stack of eight from the block's views and signed
it off, and ran the own checks and the release figures. CI ran on a clean
clone of the same commit beside it from 00:49 and passed 13 of 13 in
1,085 s.

A first start of the same run, on commit 560884b, was stopped in its block
sign-off. CI on that commit had failed the grade's stack early sign-off::

   FAIL  sdc          22 of 23 items passed, 38 s
         fail output_delay/func: ch0_ready, ch1_ready, ch2_ready and 5 more: [-0.1889, 0.0961] ns as written at SS (min at most 0, max at least 0.1); ...

The stack gives each copy's output budget from its clock pin as the
block's budget less the registers' mean arrival (325 ps less 228.9 ps for
``chK_ready``). With the leaf gate stage, and a tree that aimed at the
80 ps limit itself, the mean arrival had grown by 25.1 ps. Commit 9990df4
builds the tree for 60 ps edges, which brought it to 218.5 ps (106.5 ps of
output delay), and 7bb1d66 committed the views of that layout. The stack's
early sign-off then passed (23 of 23 sdc items), and the run was started
again.

Block
=====

::

   SIGNOFF PASS kakapo_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

The block passed every check, rebuilt among them (abstract and pin order
equal to release 1.1's byte for byte, timing views equal to the committed
ones), and 17 figures were written to ``runs/signoff.csv`` in place of
R24's. Its final DEF equals the development build's (sha256
fca5a68aee3cd245...).

====================================== ================= =================
Figure                                 R26 (release 1.2) R31
====================================== ================= =================
setup, SS, ``func``                    +46.9 ps          +58.0 ps
hold, FF                               +13.1 ps          +12.5 ps
cells, synthesized and placed          63,424 / 75,652   60,249 / 73,715
utilization                            51.5%             50.7%
static IR drop, VDD                    0.94%             0.575% at ``u_ram_cns``
static IR drop, VSS                    0.89%             0.626% at ``u_ram_sum0``
power on the workload, TT              95.05 mW          88.69 mW
mutants, all and control               90.0% and 95.0%   90.0% and 95.0%
lines and branches covered             100% and 100%     100% and 100%
DRC, LVS, routing                      clean             clean
====================================== ================= =================

Stack
=====

::

   SIGNOFF FAIL kakapo_stack_1200 (not signed off): 26 passed; failed: mutants; open: ir; not applicable: frozen, antenna, rebuilt, goals, faults, record

The stack of eight was rebuilt from the block's new views and passed 26
checks, drc (5,039 s), lvs and levels on the block's PASS report among
them. Its timing of the eight copies through the ring keeps +95.5 ps of
setup (``dec4_ready`` to ``u_dec4/dec_ready``) and +29.3 ps of hold, and
it draws 710.0 mW on the workload against 760.9 mW (R26). Coverage is
98.5% and 97.3%. Two checks did not pass:

* ``ir`` stays open under its 'tool:' row with the grade's own
  voltage-file lines, one terminal a copy at the copy's centre
  (``u_dec5,VDD,M1,84.6720,1617.8400,0.643729`` and
  ``u_dec7,VSS,M1,83.6480,2205.3600,0.047511``)::

     fail drop/VDD: 8.0387 % (at most 2), 56.3 mV at u_dec5 (84.672, 1617.84) [open: tool: ...]
     fail drop/VSS: 6.7873 % (at most 2), 47.5 mV at u_dec7 (83.648, 2205.36) [open: tool: ...]

  ``check-stack-ir`` stands in at 1.280% and 1.233% against 2%.
* ``mutants`` failed on the new draw::

     fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
     note: survivors were not tried for differences that no output uses: the design is too large
     note: survivor 21 (all): rtl/kakapo_1200/leaf_gate.sv:14: u_dec6.g_lane[0].u_cn.g_planes[0].u_gate.clk inverted at pin CLK of u_dec6.g_lane[50].u_cn.g_planes[1].u_gate.u_icg
     note: survivor 96 (control): rtl/kakapo_1200/syndrome.sv:107: 'layer_b == 3'(layer)' stuck at 1, in the logic of u_dec0.u_syndrome.row_correct

  Survivors 5, 11, 14 and 24 are the earlier draw's 4, 11, 14 and 23,
  which release 1.2's stack also left. Survivor 21 inverts one leaf gate's
  clock, so one old-plane bank of one lane shifts half a cycle early with
  the same data; by reasoning from the transfer's two banks, no output
  shows it in a zero-delay run. Control survivor 96 makes a syndrome row
  clocked by any correction that names the second rotator hold its value,
  because its toggle is still qualified by the row's layer (design review,
  P-4). The testbench is locked for this rebuild, so the survivors could
  not get better tests. The item was added to ``signoff/pending`` with
  its figure after the run; no whole stack run has been made since.

Own checks
==========

``make checks`` ended in ``checks: all passed``. Every own check ran on
the grade's builds in the same run:

================== ==================================================================
Check              Figure (R31)
================== ==================================================================
check-scan         16 chains, 824 flops each and 393 on chain 15, exact lengths
check-four-state   16 tests at 0.833 ns, leaf gate watch in each, 264 gates a copy
check-clock-tree   clk_core 271.8 ps and 27.1 ps skew at SS, clk_ring 197.5 and 16.4 ps
check-idle-power   idle 5.9% of full load, workload 27.264 mW against 30.2 mW
check-idle-watch   no SRAM, root gate or leaf gate of an idle copy open
check-views        816 arcs a corner, every arc within 1.2 ps
check-stack-flat   flat setup +67.8 ps, hold +12.7 ps, 624 slacks within 4.9 ps
check-stack-ir     1.280% (VDD) and 1.233% (VSS) against 2%
check-stack-scan   6,592 flops on chains 0 to 14 and 3,144 on chain 15, exact
check-clock-slew   every tree pin within 80 ps at each corner and mode, 63.4 ps at worst
================== ==================================================================

``check-xprop`` and ``check-layout-figures`` passed as well (SLVT 2.03%,
utilization 50.72%). The standard-cell power on the workload fell from
33.63 mW (R26) to 27.264 mW, 18.9%, which meets the 30.2 mW target. The
release figures step then compared the grade's views with release 1.1's
(``FAIL views: lines, pin attributes or arcs differ``, a report, as in
R26) and wrote the worst path of each kind at both levels. The ``make``
ended with status 2 because the stack's sign-off failed.

What stays open
===============

* The stack is not signed off: ``mutants`` (83.3% against 85%) and
  ``ir`` (its 'tool:' row).
* The syndrome rows' correction path keeps a second hold (P-4). A fix
  takes each row's toggle from the rotator that names it without the
  layer term, so that a row clocked in a wrong cycle changes; it changes
  the grade's RTL and calls for new record and release runs.
* No release run of either grade was made from one release commit, so
  release 1.3 is not made.
