.. ---------------------------------------------------------------------------
.. r13_stack_port_buffers.rst
.. The stack's port buffers and its timing and layout groups
.. ---------------------------------------------------------------------------

=============================================
R13: a buffer on every port of the stack
=============================================

What failed (R10)::

   OPEN  electrical   port_buffers: 1626 ports meet logic with no buffer or
                      pad between: ch0_data[0], ch0_data[100], ... and 1621 more

Diagnosis: the pending reason of R10 was wrong. The size check counts the
synthesized logic cells with buffers and ties aside, and the stack's locked
limits say that placement adds the port buffers, so the cell limit of 100
leaves room for them. The 1,626 ports are the 1,576 channel and decoded
ports of the copies and the 50 ring and scan ports of ``u_dec0`` and
``u_dec7``.

Fix (commit 928246a): each port that reaches one copy pin gets a
BUFx4f in the row of that pin, beside the copy's edge, found by query in
``flow/kakapo_stack/buffers.tcl``. Channel ports sit in the west strip,
decoded ports in the east strip, ring and scan ports in new rows of the
2.16 um margins south and north of the column. For those rows the core now
spans the die. The M5 straps stay in the strips, clear of the ring and
scan pins on M5, and the M6 and M8 offsets follow the core origin, so both
grids stay where they were. A first layout put the margins' top rails on
the copies' edges, which the router's check read as 4 shorts against the
copies' abstracts, so the rows keep one row (0.27 um) from the copies'
south and north edges.

The port stage, from a port to its copy pin at SS with the late derate
(``make stack-port-stage``):

================ ========= ======================================
Group            Stage     Slowest port
================ ========= ======================================
channel in       73.5 ps   ``ch3_data[21]``
channel ready    28.2 ps   ``ch7_ready``
decoded ready    48.3 ps   ``dec0_ready``
decoded out      34.3 ps   ``dec0_valid``
ring in, out     52.2 ps,  ``ring_in_valid``, ``ring_out_data[6]``
                 23.7 ps
scan in, out     65.6 ps,  ``scan_in[14]``, ``scan_out[15]``
                 27.0 ps
================ ========= ======================================

A BUFx2 took 71.8 ps on a channel input, since each copy pin loads its
buffer with about 17 fF, so the BUFx4f was taken. The budgets are the
block's less 80 ps on inputs and 40 ps on outputs, as the Kakapo-LDPC
specification (section 12) now derives them.

Runs of ``signoff run signoff/kakapo_stack.toml`` groups on their own
output folders, on the stack laid out from the block's views of R09:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 76 s
   PASS  electrical   13 of 13 items passed, 76 s
   PASS  placement    4 of 4 items passed, 77 s
   PASS  routing      6 of 6 items passed, 275 s
   PASS  grid         7 of 7 items passed, 333 s
   PASS  macros       7 of 7 items passed, 343 s
   PASS  lvs          7 of 7 items passed, 1436 s
   PASS  drc          3 of 3 items passed, 8771 s
   FAIL  levels       0 of 1 items passed, 0 s
         fail kakapo: no run of its own has judged this GDS

clocks, exceptions, constrained and sdc passed in a first run on the same
netlist, before the margin rows kept their distance from the copies.

========================== ================ ================
Figure                     R10              R13
========================== ================ ================
setup slack, func, SS      +124.1 ps        +133.6 ps
hold slack, FF             +19.9 ps         +25.1 ps
ports without a buffer     1,626            0
cells placed at the stack  90               1,716
========================== ================ ================

levels failed and the run's ir item passed for one reason: the block's GDS
had been written again in this session (the same layout, a new file), and
no block run had judged that file, so the stack took the copies at 0 W
(0.41 mW for the whole stack) and its IR figure meant nothing. R14 ran
power, ir and levels again after a block run on that GDS. DRC ran on 803
of the die's 4,012 windows (a drawn sample) with no marker
beyond the stock rules.
