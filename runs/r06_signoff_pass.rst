.. ---------------------------------------------------------------------------
.. r06_signoff_pass.rst
.. Full sign-off of the block, SIGNOFF PASS
.. ---------------------------------------------------------------------------

=====================================
R06: full sign-off of the block
=====================================

The flow was run from synthesis to GDS and views on commit efd2d41 at four
threads (about 5 minutes), and the whole sign-off command on the result
(30 minutes). It ended ``SIGNOFF PASS kakapo: 28 passed`` with frozen,
antenna, rebuilt, levels, faults and record not applicable, and wrote the
figures to ``runs/signoff.csv``.

Three changes since R03 closed its items. The reset bypass built from kit
cells left the raw reset pins only on their synchronizers, so the crossing
check passed with the listed schemes. The M7 straps at 5.4 um instead of
10.8 um brought the IR drop from 1.018% (IR-only run on the R03 layout,
with the feed points on every M8 strap) to 0.711%. The output reset and the
channel-noise word closed the bench rows and the mutant bar.

===================================== ============== ==============
Figure                                R03            R06
===================================== ============== ==============
setup slack, SS, func                 +140.1 ps      +176.4 ps
hold slack, worst (shift, FF)         +13.0 ps       +13.1 ps
clock latency, SS                     224 ps         227 ps
clock skew at port registers          26 ps          27 ps
clock slew at TT                      28.5 ps        29.9 ps
IR drop, VDD                          2.11%          0.71%
power, workload at TT                 73.2 mW        73.1 mW
placed cells                          73,316         75,004
utilization                           51.3%          51.4%
mutants caught, all / control         83.3% / 95.0%  86.7% / 95.0%
crossings                             1,103 unlisted 8 of 8 passed
===================================== ============== ==============

Lines from the report:

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 265 s
   PASS  slack        36 of 36 items passed, 556 s
   PASS  lvs          7 of 7 items passed, 652 s
   PASS  ir           2 of 2 items passed, 1772 s
   SIGNOFF PASS kakapo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What the run rests on, from its notes: the SRAMs have typical views only, so
their timing carries a 10% derate and power and IR are estimates; DRC ran
the flow's deck on 90 of the die's 450 windows, and 56,399 markers in rules
that stock blocks also break were not judged; activity comes from a
simulation without cell delays, so glitch power is left out; equivalence was
compared with scan_en and test_mode at 0. Global routing ended 21 tracks
over its derated capacity on 20 gcell edges at the east SRAM pin edge, with
free tracks left, and detailed routing ended with no violation. The mutant
survivors are those of R04, with the clock-gate survivor renumbered 21.
