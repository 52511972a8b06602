.. ---------------------------------------------------------------------------
.. r29_leaf_gates_1200.rst
.. Trial layouts of the speed grade 1200 with leaf clock gates
.. ---------------------------------------------------------------------------

=====================================================
R29: leaf clock gates in the speed grade 1200, trials
=====================================================

R28 showed 4,992 check-node and syndrome registers that change in at most
a tenth of their cycles and are clocked in three cycles of four. The grade
was given a gate beside each of those groups (Kakapo-LDPC specification,
section 14.6), and four trial layouts were built from it in build folders
of their own, at 4 threads, each through routing, fill and the hand-off
netlist. The trials ran in the working tree between commits d421e0f and
3596eab, whose clock script, constraints and RTL are trial 4's.

Trials
======

Each trial changed one thing, judged at the tree and after routing. The
power is the own check's workload figure on the trial's routed netlist
(``check-idle-power``), and the timing the flow's own at the last stage.

===== ======================================== ======== ======== ====== ====== ======= ==========
Trial Change                                   Cells    Tree     Setup  Hold   Skew    Power
                                                        buffers  SS     FF     SS      (mW)
===== ======================================== ======== ======== ====== ====== ======= ==========
R26   release 1.2, no leaf gates               75,652   588      +46.9  +13.1  35.6    33.63
1     264 leaf gates, the shared clock script  75,029   785      +41.6  +13.6  24.5    27.70
2     every gate of up to 24 registers a leaf  73,730   627      +60.7  +13.4  30.4    n/a
      of the tree
3     packed state arrays, 80 ps clock limit   72,913   466      +44.4  +12.2  23.4    26.59
4     root buffers beside their pins           72,932   466      +43.9  +12.2  17.7    n/a
===== ======================================== ======== ======== ====== ====== ======= ==========

R26's figures are its sign-off's, the trials' the flow's at the end of
the flow, so they compare to each other more closely than to R26's.

Trial 1 put a buffer behind 164 of the 264 gates, because the tree builder
treats a gate's output as a net to build on: the tree grew from 588 to 785
buffers, and the standard cells still fell to 27.70 mW. Trial 2 marked each
gate of 24 registers or fewer as a leaf of the tree, so that the tree ends
at its clock pin and counts the time behind it, and the buffers fell to 627.

Trial 3 wrote the check-node state and the syndrome rows as packed arrays.
In trial 1's RTL the per-group processes had made them memories in the
mutant prover's reading of the RTL, which then could neither prove nor set
aside any survivor::

   FAIL  mutants      1 of 2 items passed, 403 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
         note: survivors were not tried for differences that no output uses: the design has a cell that cannot be modelled, $mem_v2

With packed arrays the same draw set two address-bit mutants aside by rule
and the result is 27 of 30 and 19 of 20 (90.0% and 95.0%), as R26's.
Trial 3 also set the 80 ps clock-path limit in both modes, which the tree
builder aims at, and its tree needed 466 buffers. Its standard cells drew
26.59 mW on the workload, 21% under R26, with idle at 5.6% of full load::

   PASS idle power: 5.6% of full load (idle 1.489 mW, workload 26.590 mW, standard cells at TT), limit 15%

Trial 3 failed the limit at one pin. The ``clk_ring`` root buffer stood
among its first branches, 37 um from the pin, and the port's driver model
reached 90.4 ps at SS on that wire. Trial 4 moves each root buffer beside
its pin, and every pin of both trees is then within the limit at each
corner and mode::

   PASS SS func clk_core clock slew: worst 67.9 ps (rise) at sram_clock7168/A (buffer/inverter), 13780 pins, 0 over the limit of 80 ps
   PASS SS func clk_ring clock slew: worst 73.2 ps (rise) at clkbuf_1_1_0_clk_ring/A (buffer/inverter), 513 pins, 0 over the limit of 80 ps

Before that limit was set, trial 2's routed tree read 58.2 ps in
``clk_core`` and 70.2 ps at the ``clk_ring`` root input at SS, and its
slowest register clock pins, behind the old-plane gates, read 51.0 ps. The
limit of 80 ps keeps 14% over the worst of those.

Power split
===========

Trial 3's split (``make power-split``) against R28's shows where the
7.06 mW went: the registers' clock pins and the tree.

=========================================== ========== ========== =========
Kind, TT, workload                          R26 (mW)   Trial 3    Change
=========================================== ========== ========== =========
clock tree buffers, internal and wires      6.46       3.89       -2.57
clock gates (14, then 278)                  0.02       0.51       +0.49
register clock pins                         9.50       5.44       -4.06
register data, internal                     4.04       3.64       -0.40
register outputs, switching                 2.01       2.03       +0.02
logic, internal and switching               11.50      10.96      -0.54
leakage, every kind                         0.13       0.13       0.00
standard cells                              33.66      26.60      -7.06
=========================================== ========== ========== =========

The leaf gates pass 5.7% of core cycles on average for the old planes,
18.8% for the running state and 4.9% for the syndrome rows (at most 9.6%).
The check-node units fell from 8.84 to 5.60 mW, their gates included, and
the syndrome from 1.80 to 0.81 mW. The logic lost the load-enable multiplexers of the gated
groups, and synthesis gave 3,163 fewer cells.

Checks on the trials
====================

* The locked testbench, on the grade's RTL at both levels: 13 of 13 and
  10 of 10 runs, 878 cycles an iteration and 4,675 for a word of five.
  Coverage 100% of lines and branches.
* Equivalence of trial 4's stitched netlist to the grade's RTL::

     Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

* ``check-tree-modes`` on trial 4's tree before routing: ``func`` setup
  and hold met at both corners, insertion at most 266.6 ps (SS) and skew
  17.5 to 26.6 ps. In ``shift`` every chain's hold keeps +15.0 ps at FF,
  the tree's repair margin, and only the first stages of the two reset
  synchronizers miss (-28.2 ps at SS, -17.5 ps at FF), as in R26's own tree
  (-21.6 ps), until the routed repair puts three buffers before each.
* The leaf gate watch on the RTL (``check-idle-watch``, ``check-four-state``)
  passed every run, 264 gates a copy.

The 900 MHz grade and the limit
===============================

The 900 MHz grade's layout meets 80 ps at every corner and mode (78.4 ps
at worst, R28). To see whether the limit could stand in its constraints,
a clean clone of 7b4f2c2 with the same ``set_max_transition -clock_path``
line in both of that grade's modes ran ``make base``. Synthesis gave the
same netlist, but placement repair and the tree builder aim at the limit,
and the tree came out with 433 buffers against 576::

   base: final DEF sha256 60f30e4971460f076f6035855c5995d3be82195861621f486dd9513474daf65c differs from release 1.0

The base would then no longer rebuild release 1.0's layout, so the limit
stays out of the 900 MHz grade's constraints, and ``check-clock-slew``
states that grade's figures without a limit.

Not done in these trials: the sign-off's own checks on a trial layout, the
grid below M7, and the stack. The standard-cell power of trials 2 and 4
was not measured, since each gate-level workload run takes about 17
minutes.
