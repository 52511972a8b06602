.. ---------------------------------------------------------------------------
.. r07_own_checks.rst
.. The project's own checks on the R06 layout
.. ---------------------------------------------------------------------------

==============================
R07: the project's own checks
==============================

``make checks`` ran on the layout of R06 (commit efd2d41). Five checks
passed, three failed, and clock slew is not applicable because the
constraints set no clock-path transition limit.

================== ====== ========================================================================
Check              Result Figures
================== ====== ========================================================================
check-scan         pass   15 core chains of 824 flops and one ring chain of 393, every pattern out
                          after exactly the chain's length, 12,753 of 12,753 scan flops stitched
check-xprop        fail   RTL: every control and scan output known after reset. Netlist:
                          ch_ready, dec_valid, dec_last, ring_out_valid known, scan_out[0..14]
                          unknown in every sample
check-clock-tree   pass   clk_core 243.6 / 186.1 / 155.8 ps insertion and 20.4 / 19.0 / 20.8 ps
                          skew at SS / TT / FF; clk_ring 204.2 / 154.1 / 127.1 ps and
                          12.8 / 11.3 / 10.7 ps
check-layout       pass   SLVT 1.23% of 75,004 cells; die 146.88 x 293.76 um, ratio 2.0000;
                          utilization 51.42%
check-idle-power   pass   idle 1.314 mW against 26.414 mW of workload, standard cells at TT: 5.0%
check-views        fail   setup and hold arcs within 1.3 ps; clock-to-output arcs 15 to 29 ps
                          under the block's own timing at every corner
check-stack-flat   fail   run on the stack's partial layout: boundary slack of the end copies
                          about 400 ps apart between flat timing and the views
check-clock-slew   n/a    no set_max_transition -clock_path in either mode's constraints
================== ====== ========================================================================

The scan outputs of the core chains show the last flop of each chain,
through its lockup latch. Those flops hold data that no reset clears, so in
functional mode the outputs stay unknown after reset. Ending each core chain
on a flop that the reset clears, or gating scan_out with scan_en, is the
fix. It was not made in this run.

The clock-to-output arcs of the views come out 4.8% under the block's own
timing (540.0 against 566.6 ps for ch_ready at SS), which is the 5% late
derate that the views leave out while the input arcs keep it. The views must
be written with one convention, and the stack must then apply the derate
once.

The flat stack check needs a routed stack. On the partial stack layout the
two timings disagree at the stack's own ports, because the port budgets of
the stack's constraints count from the mean clock arrival, which the flat
run and the view-based run place differently. The nets between copies
agreed within 2 ps.
