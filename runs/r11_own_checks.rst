.. ---------------------------------------------------------------------------
.. r11_own_checks.rst
.. The project's own checks on the layouts of R09 and R10
.. ---------------------------------------------------------------------------

=====================================================
R11: the project's own checks on the block and stack
=====================================================

``make checks`` ran on commit 90c8f83 (tree), on the block's layout of R09
and the stack's layout of R10. It ended ``checks: all passed``; clock slew
is not applicable, since the constraints set no clock-path transition
limit.

================== ====== ========================================================================
Check              Result Figures
================== ====== ========================================================================
check-scan         pass   15 core chains of 824 flops and one ring chain of 393, each through its
                          lockup latch and scan_out gate, every pattern out after exactly the
                          chain's length; 12,753 of 12,753 scan flops stitched
check-xprop        pass   RTL and final netlist: ch_ready, dec_valid, dec_last, ring_out_valid and
                          scan_out[0..15] known in every sample after reset
check-clock-tree   pass   clk_core 246.9 / 185.4 / 153.5 ps insertion and 22.9 / 16.9 / 18.0 ps
                          skew at SS / TT / FF; clk_ring 225.7 / 172.6 / 144.8 ps and
                          15.9 / 12.4 / 11.6 ps
check-layout       pass   SLVT 1.20% of 75,397 cells; die 146.88 x 293.76 um, ratio 2.0000;
                          utilization 51.48%
check-idle-power   pass   idle 1.261 mW against 26.355 mW of workload, standard cells at TT: 4.8%
check-views        pass   816 arcs a corner; worst +9.2 ps (scan_en setup at SS), every other
                          group within 1.0 ps
check-stack-flat   pass   flat setup +169.9 ps (SS func), hold +13.5 ps (FF); 624 boundary
                          slacks within 4.9 ps of the timing from the views (worst u_dec7 ch_data
                          setup at FF)
check-stack-ir     pass   1.053% (VDD, 7.37 mV) and 1.014% (VSS, 7.10 mV) from the bumps to the
                          copies' M7 pins, 104.2 mA a copy
check-clock-slew   n/a    no set_max_transition -clock_path in either mode's constraints
================== ====== ========================================================================

What changed since R07, where check-xprop, check-views and check-stack-flat
failed:

- check-xprop: the scan_out gates of R09.
- check-views: OpenSTA writes a view's setup and hold arcs with the block's
  derates and its clock-to-output arcs without them (a view written with and
  without the derates differed only in the setup and hold tables). A level
  above derates cell delays and not checks, so the check now applies the
  5% late cell derate to the view's delay arcs before comparing. It also
  keys arcs by their clock (scan_en has arcs to both) and measures each
  kind on its own paths, since the new gate gives scan_en a combinational
  path to scan_out: before that, scan_en setup read 900.6 ps in the view
  against 1658.4 ps in the block, and scan_out[15] 492.3 against 5290.0 ps.
- check-stack-flat: it now times func for the functional buses and shift
  for the scan hops, because in func the case analysis on scan_en holds the
  copies' scan_out gates in the flat netlists while the view keeps the scan
  arcs ("timed in one run only" on 16 scan buses a corner). Both runs take
  the block's crossing bounds: without them the flat run timed the copies'
  clock crossings as synchronous (setup -655.7 ps at u_dec2 reply_shift,
  hold -44.6 ps at u_cfg's reset synchronizer).
- check-stack-ir is new. It read 3.43% (VDD) and 6.58% (VSS) on R08's grid
  and fails at 36.6% with one bump in ten.

Each check was seen to fail on a bad input. check-xprop, check-views and
check-stack-flat failed in R07 on the layouts of R06 and R08. The others
were run once on an input made bad on purpose, in folders of their own:

================== =========================================================== ===========================================================
Check              Bad input                                                   Result
================== =========================================================== ===========================================================
check-scan         the final netlist with one SI pin (chain 11) tied to 0      FAIL chain 11 structure; 11,929 of 12,753 flops stitched
check-clock-tree   the final layout with every R and C of the parasitics x10   FAIL clk_core 2,852.0 ps insertion, 1,954.9 ps skew (SS)
check-layout       the stack's final layout in place of the block's            FAIL SLVT 33.33%, ratio 14.05, utilization 87.76%
check-idle-power   the workload's figures given as the idle window's           FAIL 100.0% of full load
check-clock-slew   the functional constraints with a 10 ps clock-path limit    FAIL clk_core 29.8 ps, clk_ring 32.3 ps (TT)
check-stack-ir     the stack's bumps every 400 um instead of 40 um             FAIL 36.6% (VDD), 36.0% (VSS)
================== =========================================================== ===========================================================
