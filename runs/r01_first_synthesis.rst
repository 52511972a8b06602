.. ---------------------------------------------------------------------------
.. r01_first_synthesis.rst
.. First synthesis and placement, choice of LANES
.. ---------------------------------------------------------------------------

=====================================
R01: first synthesis and placement
=====================================

The first complete RTL was synthesized at the slow corner with LVT and SLVT
cells and placed on the planned floorplan with ideal clocks. It gave 63,416
cells (12,424 registers, 8,960 um2 of standard cells) and met 1.111 ns at
detailed placement with 164.7 ps to spare.

====================================== ==========
Figure                                 Value
====================================== ==========
synthesized cells                      63,416
registers                              12,424
standard-cell area                     8,960 um2
SRAM area                              10,438 um2
outline                                146.88 x 293.76 um
utilization at the floorplan           46.0%
worst setup slack, placed, ideal       +164.7 ps
====================================== ==========

The worst paths were the syndrome weight (``u_syndrome.block_q`` to
``u_syndrome.weight``, +164.7 ps) and the output register from
``dec_ready`` (+184.8 ps).

LANES was set to 64. The count lies 27% above the plan's 50,000 and far
under the limit of 100,000, and only 64 and 128 lanes meet the iteration
budget (32 lanes need about 1,760 cycles an iteration against 960). 128 lanes
would double the lanes, check-node units and shifters and need two macros in
each sum bank, so 64 is the setting nearest the planned size. 32 and 128 were
not synthesized.
