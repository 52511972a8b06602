.. ---------------------------------------------------------------------------
.. r21_release_1_1_eco.rst
.. Release 1.1 output fix as an ECO on the 1.0 layout
.. ---------------------------------------------------------------------------

=====================================================
R21: release 1.1, output fix as an ECO on release 1.0
=====================================================

These runs were made on the working tree while commits 2ad8a6b and
4f47b41 were written, with signoff 1.6d and the tools of
``tools/README.rst``, 4 threads for every layout session. They took the
decoded-output fix from the RTL to a routed block that keeps release 1.0's
layout.

Four-state runs
===============

R19 found ``dec_last`` unknown for four core cycles of each block bench
run in four-state RTL simulation. The queue entries of the decoded-output
stage have no reset, and the port registers loaded the queue's head
whenever the port was free, so an unwritten entry reached the port after
reset. ``check-four-state`` runs every test of the block's and the stack's
testbench in four states, each with the sign-off's 40 s limit, and the
benches fail on a control output that is unknown after its reset. On the
release 1.0 RTL, recovered from ``rtl/changes``::

   FAIL block test=workload: 4 errors at 44128.3 ns, 39719 core cycles, first ERROR [6914.3 ns]
        kakapo_tb.u_protocol.fail: unknown control output after reset: ch_ready 0 dec_valid 0 dec_last x
   ... every one of the nine block tests the same way
   FAIL stack test=workload: 8 errors, first BENCH FAIL: copy 0 output unknown after reset:
        ch_ready 0 dec_valid 0 dec_last x
   FAIL stack test=diversity, FAIL stack test=restart (the same)
   PASS stack test=ring, resets, test_mode (no word is decoded, so no head reaches the port)

On the fixed RTL all 15 runs passed in 58 s. The new ring and scan output
checks were seen to fail on scratch copies of the RTL outside the
repository (``ring_out_data`` unknown after reset; ``scan_out`` not 0 while
``scan_en`` is 0). The sign-off's two-state design and bench checks
passed on both levels with the changed benches.

Base layout
===========

``make base`` recovered the release 1.0 RTL in ``build/kakapo_base`` from
the current RTL and ``rtl/changes/release_1_1.patch`` (each file checked
against ``rtl/changes/release_1_0.sha256``) and ran the unchanged flow::

   base: final DEF sha256 d9e3514296f79ec3..., equal to release 1.0

The checksum equals that of the final DEF of the clean runs of release
1.0's RTL, constraints and flow (R20, commit cd7d510, whose layout files
are release 1.0's), so the base is release 1.0's layout.

ECO
===

The ECO stage (``flow/lib/func_eco.tcl``, about a minute) reads the base's
final database, copies the fan-in cones of the 65 changed registers
(``u_dec_out.dec_data*`` and ``u_dec_out.dec_last``) from the new RTL's
netlist, 482 gates back to 334 register outputs, one port buffer and one
reset synchronizer, moves the registers' data pins to them and sweeps the
311 gates that drove them before. The new gates start at the mean of the
pins that they meet and are legalized with every base cell locked. Two
trials shaped the repair that follows:

================================ ===================== ================================================
Trial                            Setup, flow report    Finding
================================ ===================== ================================================
repair margin 5 ps               +59.8 ps              the synthesized cone is deep (dec_ready through
                                                       an OR3 of fanout 52 and six more gates)
margin 185 ps                    +193.7 ps             repair buffered two input ports of the base
                                                       (``ch_data[62]`` and others): the SS setup arc
                                                       of ``ch_data[62]`` moved by 135 ps
margin 185 ps, base held         +192.1 ps             kept
================================ ===================== ================================================

Repair now runs with every base net and cell set dont_touch, so it works
only on the new nets, and its margin stays under the base's worst slack
(+199 ps). Then 15 spare groups (195 cells) go into free sites with every
base cell locked, 854 nets are routed again (106 router violations in the
first pass, 0 after the fifth), and the block is filled. Against the base,
the stage moved and resized no base cell.

The sign-off's checks of the result (``--only``, all groups but the
testbench's, then the testbench's groups, ``-j 8`` and ``-j 6``)::

   PASS  frozen       5 of 5 items passed
         cells_added=698 cells_removed=311 cells_resized=0 cells_moved=0 nets_rerouted=1321
   PASS  equiv        6 of 6 items passed   (12762 of 12762 registers' next states)
   PASS  rtl          7 of 7 items passed   (0 differences in 64 random runs of 20000 cycles)
   PASS  slack        36 of 36 items passed (setup +197.1 ps, dec_ready to u_dec_out.dec_data[1]; hold +13.0 ps)
   PASS  ir           2 of 2 items passed   (0.71% VDD, 0.62% VSS)
   PASS  drc, lvs, routing, electrical, structure, crossings, rebuilt (9 of 9) and the rest
   PASS  bench 13 of 13, mutants 90.0% / 95.0% (survivors 7, 12, 21; 108, as before), coverage,
         gatesim 18 of 18, power 72.42 mW

Views
=====

``make compare-views`` holds the 1.1 views against the base's, built by
the same flow. The abstract and the pin order are equal byte for byte.
The Liberty arcs that moved by more than 2 ps are all on the decoded
output's ports, whose registers now also feed the new gates that hold the
beat, and whose output nets were routed again:

=============================== ========= ========= ========= ==================================
Arc (largest change, ps)        SS        TT        FF        Cause
=============================== ========= ========= ========= ==================================
``dec_data[*]`` clock to out    +40.7     +25.6     +17.9     each register's QN now also drives
                                                              the new hold gate, and its net was
                                                              routed again
``dec_last`` clock to out       +20.0     +13.1     +8.8      the same
``dec_valid`` clock to out      +10.4     +6.7      +4.8      dec_valid also feeds the new load
                                                              enable
``dec_ready`` setup             +7.2      +4.0      -3.6      dec_ready meets the new enable
``dec_ready`` hold              -19.6     -15.8     -13.7     gates through a deeper cone
=============================== ========= ========= ========= ==================================

The arcs listed are 118 at SS, 109 at TT and 107 at FF, on all 64
``dec_data`` bits (112, 103 and 101 of the arcs).
The full list is in ``build/release/compare_views.txt``. No arc of the
channel, ring, scan, clock or reset ports moved by more than 2 ps once
repair was held to the new nets.

Scan through the stack
======================

``check-stack-scan`` traced every chain of the routed stack (from the 1.1
views) through the eight copies and shifted a 256-bit random pattern
through it, with each copy simulated from the block's routed netlist and
no delays (about 9 minutes of simulation)::

   PASS chain 0 shift: pattern out after 6592 shifts, expected 6592
   ... chains 1 to 14 the same
   PASS chain 15 shift: pattern out after 3144 shifts, expected 3144
   PASS scan_out gate: scan_out at 0 on every chain for 4 cycles with scan_en low

It failed on scratch copies of the stack's netlist with one hop changed
(``make stack-scan-cut``)::

   open u_dec4.scan_in[5]:   FAIL chain 5 hops: 0 scan loads after u_dec3.scan_out[5]
                             FAIL chain 5 shift: pattern never out within 6948 shifts, expected
                             after 6592, scan_out[5] unknown throughout
   u_dec6 bypassed, chain 15: FAIL chain 15 hops: 2 scan loads after u_dec5.scan_out[15]
                             FAIL chain 15 shift: pattern out after 2751 shifts inverted, expected 3144

The check has no delays, so the hops' margins rest on the stack's shift
timing, and it checks the ``scan_en`` gate at the stack's outputs only.
``check-scan`` of the block now leaves the 15 spare flops off its count
of stitched flops (12,753 of 12,753 stitched).

Not checked here: the stack's sign-off on the 1.1 views and the own checks
on the 1.1 layout, which the clean run of the release commit makes.
