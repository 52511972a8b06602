.. ---------------------------------------------------------------------------
.. r24_grade_1200.rst
.. Speed grade 1200: first layout and sign-off
.. ---------------------------------------------------------------------------

==========================================
R24: speed grade 1200, layout and sign-off
==========================================

The speed grade 1200 (Kakapo-LDPC specification, section 14) was built with
``make GRADE=1200`` on the working tree of commits dc014a5 to 4d47100, at
the grade's pinned thread count of 8, from the release 1.1 RTL. The block
was synthesized and placed at 833 ps with scan, clock gates, OCV and
uncertainty in, and the spare groups placed by the flow. Its placed timing
met the period, so it went on through the clock tree, routing, the routed
repair and fill in one run, then to its views, its stack, the sign-off of
both levels and the own checks. No RTL change, synthesis setting or grid
change was needed, and none was made.

Flow
====

The stage figures of the flow, setup at SS and hold at FF, are below.

===================== ========= ========= ======== ==========================
Stage                 Setup     Hold      Cells    Note
===================== ========= ========= ======== ==========================
synthesis             n/a       n/a       63,424   estimate met
detailed placement    +73.1     n/a       71,967   ideal clocks, spares placed
clock tree            +46.3     +15.0     73,568   clk_core 251.7 ps, SS
global route          +38.6     +12.8     75,040   overflow 20 tracks, 0 short
routed repair         +35.7     +13.5     75,652
fill and final        +35.3     +13.5     75,652   router DRC 0, antenna 0
===================== ========= ========= ======== ==========================

The spare groups went in as in release 1.1::

   spares: 15 groups on a grid of 3 x 5 tiles of 48.2 x 58.3 um, worst distance 37.8 um as planned
   spares: 71967 existing instances checked, none moved
   place: 195 spare cells placed

The abstract and pin order of the views equal release 1.1's byte for byte
(``make GRADE=1200 release-figures``, ``build/release_1200/compare_views.txt``)::

   kakapo.lef: equal byte for byte
   kakapo_pins.csv: equal byte for byte

Worst path of each kind
=======================

``make GRADE=1200 release-figures`` wrote the worst path of each kind at
both levels (``build/release_1200/path_kinds/``). The block at SS, setup,
``func``::

   kind           check         slack_ps  start                                          end
   channel_in     setup             99.0  ch_valid                                       u_chan_in.ch_ready$_SDFF_PP0_/D
   channel_ready  output_setup     157.7  u_chan_in.ch_ready$_SDFF_PP0_/QN               ch_ready
   decoded_out    output_setup     162.8  u_dec_out.dec_data[21]$_SDFFE_PP0P_/QN         dec_data[21]
   decoded_ready  setup             35.3  dec_ready                                      u_dec_out.dec_data[42]$_SDFFE_PP0P_/D
   core_reg       setup             47.4  u_round_seq.status[1]$_SDFFE_PP0P_/QN          u_cfg.fail_count[30]$_SDFFE_PP0P_/D
   sram_read      setup             72.7  u_ram_sum0.u_macro/rd_out[16]                  u_dec_out.entry_q[1][4]$_DFFE_PP_/D
   sram_write     setup             73.2  u_round_seq.state_q[3]$_SDFF_PP0_/QN           u_ram_sum2.u_macro/wd_in[176]
   clock_gate     setup            133.4  u_layer_seq.pipe_q[0][47]$_SDFF_PP0_/QN        u_cg_cns.u_icg/ENA
   scan_in        setup            188.0  scan_in[13]                                    u_dec0 scan input

The estimate made from R22's delays scaled to 833 ps was -34 ps for the
core path from ``u_round_seq.status[1]`` to ``u_cfg.fail_count[30]``. Synthesis
at the grade's clock built that counter and its enable for the shorter
period, and the path kept +47.4 ps. ``dec_ready`` into the output registers
is the worst path of the block (+35.3 ps), the SRAM read +72.7 ps and the
write +73.2 ps. Hold at FF is +13.5 ps at worst, on a scan hop inside the
core.

The stack at SS in ``func`` has +81.0 ps at worst (``dec4_ready`` to
``u_dec4/dec_ready``) and +27.8 ps of hold at FF. In ``shift`` the worst
copy-to-copy scan hop keeps 4,577.8 ps of setup and 487.6 ps of hold.

Scan hops between copies
========================

A probe timed the routed stack at SS with the grade's ``func`` constraints
less any exception on the copies' ``scan_out[0:14]`` pins (a scratch copy of
the constraints, not committed)::

   core_reg       setup             -5.7  u_dec3/scan_out[13]                            u_dec4/scan_in[13]

The hop launched by ``u_dec3``'s lockup latch at the falling edge misses by
5.7 ps at 833 ps. The grade's stack constraints first made the setup of
these hops false in ``func``. The stack's early sign-off then failed its
exceptions check::

   fail blanket: clk_core setup in func: exceptions leave no path inside the clock timed against it

since the hops are the only paths inside ``clk_core`` at the stack. The
constraints now check their setup one period later, with hold at its own
edge (commit 8e8a0d4), and the early sign-off passes::

   PASS  exceptions   3 of 3 items passed, 19 s
         note: not proved here, and so in need of the project's proof or assertion: the multicycle paths,
         or false paths inside one clock, at constraints/kakapo_stack_1200_func.sdc:101, ...:102

The assertion is the block testbench's port protocol check, which fails
when ``scan_out[14:0]`` is not 0 while ``scan_en`` is 0 (Kakapo-LDPC
specification, section 14.5). The stack's first sign-off run, started with
the false paths, was stopped and run again on the new constraints. The
stack's layout did not change with them (same stage figures).

Sign-off
========

The block's first sign-off run (``signoff run signoff/kakapo_1200.toml -j 4``)
passed 28 checks and failed two, for reasons of the run and not of the
design::

   ERROR rebuilt      2 of 3 items passed, 0 s
           error run: rebuilt.committed: there is no file views/kakapo_1200/kakapo*.lib
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kakapo_1200: run once with --record, and commit it
   SIGNOFF FAIL kakapo_1200 (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

The views were committed (4d47100) and the block was run again with
``--record``, which writes the grade's rows of ``runs/signoff.csv``
(commit d7b1a11)::

   PASS  rebuilt      9 of 9 items passed, 3 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kakapo_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures equal those of the first run.

The stack's sign-off with ``--record`` and ``-j 6`` ran beside R23's stack
sign-off and the block's record run. At 11:50 the three together took the
machine's whole 48 GB, and the kernel ended the stack's sign-off process
(exit status 137) after 26 checks had passed and while ``ir``, ``mutants``
and ``drc`` were still running. It was started again at 13:16, alone
beside R23's own checks, with ``-j 12``.

The stack's sign-off ran again from 13:16 to 14:49 (``--record -j 12``) and
ended with two failed checks and 26 passed, the grade's stack rows of
``runs/signoff.csv`` written::

   FAIL  ir           0 of 2 items passed, 1261 s
         fail drop/VDD: 8.6153 % (at most 2), 60.3 mV at u_dec5 (84.672, 1617.84)
         fail drop/VSS: 7.274 % (at most 2), 50.9 mV at u_dec7 (83.648, 2205.36)
   PASS  drc          3 of 3 items passed, 5606 s
   FAIL  levels       0 of 1 items passed, 0 s
         fail kakapo: build/signoff_kakapo_1200/report.json says FAIL
   SIGNOFF FAIL kakapo_stack_1200 (not signed off): 26 passed; failed: ir, levels; not applicable: frozen, antenna, rebuilt, goals, faults, record

``levels`` read the block's report from ``build/signoff_kakapo_1200``, which
held the block's first run (FAIL on rebuilt and record, above); the
block's record run had written its PASS to another folder. With that
report in the folder that the configuration names, as ``make GRADE=1200
signoff`` writes it, ``levels`` passed alone (``--only levels``)::

   PASS  levels       1 of 1 items passed, 10 s

The ``ir`` row stands in ``signoff/pending`` with a 'tool:' reason (commit
eb4a83e), written while the run went on, so the run still counted it as
failed. The grade's voltage file lists one terminal a copy, at the copy's
centre, as the 900 MHz stack's does::

   u_dec5,VDD,M1,84.6720,1617.8400,0.639693
   u_dec7,VSS,M1,83.6480,2205.3600,0.050918

``check-stack-ir``, which spreads each copy's power over its M7 pins,
stands in at 1.372% and 1.321%. Run alone with the row in place
(``--only ir``), the check read the same figures and was open::

   SIGNOFF PARTIAL kakapo_stack_1200 (not signed off): 0 passed; open: ir

No whole run of the stack has been made since the row and the block's
report stood in place, so the grade's stack has no SIGNOFF OPEN verdict on
record.

CI (``.ci/run``, 12 steps with the grade's three) passed on clean clones of
d7b1a11 and 5618dcc.

=================================== ================== ==================
Figure                              kakapo_1200        kakapo_stack_1200
=================================== ================== ==================
setup slack, worst mode and corner  +46.9 ps           +80.0 ps
hold slack, worst mode and corner   +13.1 ps           +24.7 ps
power (TT, own workload)            95.05 mW           760.9 mW
mutants, all / control              90.0% / 95.0%      86.7% / 95.0%
coverage, lines / branches          100.0% / 100.0%    98.5% / 96.8%
IR drop, VDD                        0.94%              8.62% (open)
cells, placed                       75,652             1,716 own
synthesized cells                   63,424             n/a
drc                                 0 violations       0 violations
=================================== ================== ==================

The block's power rose from 72.42 mW (R22) to 95.05 mW, by 31%, of which
the SRAMs' assumed power is 61.8 mW. Its IR drop is 0.94% against 1%. The
worst points are the supply terminals of the three west SRAMs
(``u_ram_cns``, ``u_ram_snp``, ``u_ram_esb``), each drawn at one point on M1
at x = 9.44 um; the worst standard cell reads 0.74%. No grid work below M7
was done for the grade, so its IR margin is 0.06 points, and it rests on
the SRAMs' assumed power.

Own checks
==========

``make GRADE=1200 checks`` ran on the grade's builds while both sign-off
runs of R23 and R24 shared the machine (load 14 to 21 on 15 cores). Three
checks failed in that first run:

* ``check-four-state``: the stack's ``test=diversity`` reached no verdict in
  the 40 s that the sign-off gives the bench (it takes 13 to 30 s on a
  machine that is not overloaded).
* ``check-views``: its session read the model constraints under the
  grade's make name instead of the top's (fixed in adb92cf).
* ``check-stack-ir``: the block's sign-off report did not exist yet.

After adb92cf, which also gives the four-state runs the grade's core period
(``+period_ns=0.833``, as the sign-off's bench has), a second whole run of
``make GRADE=1200 checks`` (13:48 to 14:28, beside the stack's drc) passed
every check::

   checks: all passed

The figures of the second run are below.

================== ====== ==================================================================
Check              Result Figure
================== ====== ==================================================================
check-scan         pass   16 chains of 824 flops and 393 on chain 15, every pattern out
                          after exactly the chain's length, the 15 spare flops off the
                          chains, lengths equal to the flow's record
check-xprop        pass   every control output and all 16 scan_out known after reset, in
                          the RTL and in the final netlist
check-four-state   pass   9 block, 1 chain and 6 stack tests at 0.833 ns
check-clock-tree   pass   clk_core 262.7 ps insertion and 35.6 ps skew (SS); clk_ring
                          225.8 ps and 18.2 ps
check-layout       pass   SLVT 2.49% of cells, ratio 2.0000, utilization 51.49%
check-idle-power   pass   idle 4.9% of full load (1.637 against 33.631 mW of standard
                          cells, TT)
check-idle-watch   pass   no SRAM or core clock gate of an idle copy enabled
check-views        pass   816 arcs a corner, every arc within 1.0 ps
check-stack-flat   pass   flat setup +47.3 ps (SS), hold +13.5 ps (FF); 624 boundary
                          slacks within -1.5 to +5.3 ps of the views
check-stack-ir     pass   1.372% (VDD) and 1.321% (VSS) against 2%, 135.8 mA a copy
check-stack-scan   pass   6,592 flops on chains 0 to 14 and 3,144 on chain 15 through the
                          eight copies, exact lengths
check-clock-slew   n/a    the constraints set no clock-path transition limit
================== ====== ==================================================================

Not run here: the grade's release run from a clean checkout (one
uninterrupted ``make GRADE=1200 signoff``), and grid work below M7.
