.. ---------------------------------------------------------------------------
.. r09_block_scan_gate.rst
.. The block laid out again with gated scan outputs, full sign-off
.. ---------------------------------------------------------------------------

=========================================================
R09: the block with gated scan outputs, full sign-off
=========================================================

What failed (R07, own check ``check-xprop``)::

   FAIL netlist scan_out[0]: unknown in 5884 of 5884 samples after reset acted
   ... scan_out[1] to scan_out[14] alike

Diagnosis: each core chain ends on a flop that holds data and is cleared by
no reset, and its lockup latch passed that flop's unknown value to the
port. ``ring_out_*`` and the ring chain end on reset flops and were known.

Fix (commit fc31f71): the stitching script puts an AND2 gate with
``scan_en`` after each lockup latch, so ``scan_out`` is 0 outside shift.
The scan trace, the floorplan's chain check and the equivalence copy were
taught the gate. The flow was run from synthesis to GDS at four threads
(9 minutes) on the tree of commit fc31f71, then the whole sign-off command
(about 30 minutes) and ``make checks``.

The run ended ``SIGNOFF PASS kakapo: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``. Lines from the report:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 417 s
   PASS  lvs          7 of 7 items passed, 534 s
   PASS  drc          3 of 3 items passed, 1158 s
   PASS  mutants      2 of 2 items passed, 1236 s
   PASS  ir           2 of 2 items passed, 1616 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kakapo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

===================================== ============== ==============
Figure                                R06            R09
===================================== ============== ==============
setup slack, SS, func                 +176.4 ps      +189.1 ps
hold slack, worst (FF)                +13.1 ps       +13.1 ps
clock latency, SS (mean)              227 ps         227 ps
clock skew, all registers             27 ps          23 ps
clock slew at TT                      29.9 ps        28.9 ps
IR drop, VDD                          0.71%          0.71%
power, workload at TT                 73.1 mW        72.9 mW
placed cells                          75,004         75,397
utilization                           51.4%          51.5%
mutants caught, all / control         86.7% / 95.0%  86.7% / 95.0%
===================================== ============== ==============

``check-xprop`` then passed on the RTL and on the final netlist: every
control output and all 16 ``scan_out`` are known in every sample after
reset. ``check-scan`` flushed all 16 chains through the new gates (824 and
393 flops). ``check-clock-tree``: ``clk_core`` 246.9 / 185.4 / 153.5 ps
insertion and 22.9 / 16.9 / 18.0 ps skew at SS / TT / FF, ``clk_ring``
225.7 / 172.6 / 144.8 ps and 15.9 / 12.4 / 11.6 ps. ``check-layout``: SLVT
1.20% of 75,397 cells, ratio 2.0000, utilization 51.48%.

The views were written again afterwards (commit 09ecaa1) with ``scan_en``
free and generator headers; the block's layout and GDS are those of this
run, and ``signoff run --only rebuilt`` (own out folder) found the
committed views equal to the built ones (9 of 9 items).
