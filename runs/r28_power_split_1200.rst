.. ---------------------------------------------------------------------------
.. r28_power_split_1200.rst
.. Power, IR and clock transition of release 1.2's speed grade 1200
.. ---------------------------------------------------------------------------

==========================================================
R28: where the speed grade 1200's power goes (release 1.2)
==========================================================

The speed grade 1200 draws 95.05 mW at TT on the testbench's workload (R26),
of which 33.6 mW is standard cells. This run measured the routed database
of release 1.2's grade before any change for power: the development build
whose final DEF equals R26's (sha256 edf8dd61d453f624...), at commit d421e0f
with the measuring scripts added in the working tree.

What was run
============

* ``make GRADE=1200 power-split`` (``scripts/power_split.tcl``) on the
  workload activity that ``check-idle-power`` wrote for R26's netlist: the
  block's testbench, test ``workload``, on the routed netlist at 833 ps,
  41,667 core cycles, 320,808 pins annotated. Each cell is put in one kind
  (clock tree, clock gate, register, logic) and one unit. Registers and
  gates belong to a unit by name, and logic to the first register group
  whose data cone reaches it. Each register's internal power is taken once
  with the workload's activity and once with every pin but its clock held
  still, which leaves the power of its clock pin alone.
* ``check-clock-slew`` with every pin of both trees read, at SS, TT and FF
  in ``func`` and ``shift``, on both grades' routed layouts (the 900 MHz
  grade's is release 1.1's).
* The sign-off's ``ir`` check alone (``--only ir``) on the same layout,
  with a copy of the grade's configuration in the build folder.

Power by kind
=============

The clock network takes almost half of the standard-cell power. The
registers' clock pins alone take 9.50 mW, and leakage is 0.4% of the whole.

=========================================== ========== =======
Kind, TT, workload                          mW         Share
=========================================== ========== =======
clock tree buffers, internal and wires      6.46       19.2%
clock gates (14)                            0.02       0.1%
register clock pins                         9.50       28.2%
register data, internal                     4.04       12.0%
register outputs, switching                 2.01       6.0%
logic, internal and switching               11.50      34.2%
leakage, every kind                         0.13       0.4%
standard cells                              33.66      100%
=========================================== ========== =======

Power by unit
=============

The check-node units lead, and most of their power is clock pins of
registers that seldom change. The clock tree is kept as a unit of its own.

=================== =============== ========== ======== ==========
Unit                Register clock  Registers  Logic    Total
=================== =============== ========== ======== ==========
check-node units    4.52            6.41       2.40     8.84
lanes               1.42            3.20       3.20     6.42
shifters            1.31            2.81       2.61     5.43
syndrome            1.19            1.44       0.34     1.80
sequencers          0.73            1.26       0.38     1.64
SRAM inputs         n/a             n/a        1.34     1.34
ports               0.05            0.10       0.63     0.74
ring and config     0.26            0.32       0.00     0.32
clock tree          n/a             n/a        n/a      6.43
=================== =============== ========== ======== ==========

The register column holds the clock-pin column. Leakage, gates and the
few cells of no unit (0.6 mW) are left out of the rows.

Gate duty and register load duty
================================

The four root gates of the decoding units pass 76% of core cycles, so a
register behind them is clocked in three cycles of four. The table gives
the large register groups behind them with the mean share of cycles in
which one of their bits changes (from the activity of their outputs; the
share in which any bit of a group changes is not available from the
activity file).

================================ ======= ============ ===============
Group                            Flops   Root gate    Bits changing
================================ ======= ============ ===============
``u_cn.old_planes_q``            2,560   76%          2.5% (2.7% max)
``u_cn.running_q``               1,280   76%          1.5% (10.1% max)
``u_cn.gather_parity_q``         128     76%          9.4%
``u_syndrome.parity_q``          1,024   76%          under 0.1%
``u_vn`` pipeline registers      1,536   76%          20% to 36%
shifter registers                1,408   76%          29% to 30%
``u_layer_seq.pipe_q``           306     always       17%
``u_map_bank``                   960     0.2%         0%
================================ ======= ============ ===============

The old planes shift only while a layer's state is transferred
(``load_shift``, one bank at a time), the running state only in the cycles
that update its slot (``update6_q``, 29% of cycles a slot), and a syndrome
row only at its layer's end or when a correction reaches it. The lanes'
and shifters' registers take new data in most cycles, so a gate would save
little there.

IR drop and clock transition
============================

The sign-off's ``ir`` read 0.94086% on VDD (6.59 mV at ``u_ram_cns``) and
0.88957% on VSS (6.23 mV at the hold buffers beside ``u_ram_sum2``'s pin
channel) against 1%, in 1,287 s. The west SRAMs' terminals follow:
``u_ram_snp`` 6.45 mV and ``u_ram_esb`` 5.71 mV on VDD, 5.72 and 5.21 mV
on VSS. The worst standard cell reads 5.20 mV (0.743%).

The clock-path transition at every pin of the trees, worst pin of each
clock, was:

====== ====== =============================== ===============================
Grade  Corner ``clk_core``                    ``clk_ring``
====== ====== =============================== ===============================
900    SS     62.2 ps, SRAM clock buffer      78.4 ps, root buffer input
900    TT     48.2 ps, tree buffer input      50.6 ps, tree buffer input
900    FF     46.5 ps                         48.8 ps
1200   SS     66.2 ps, tree buffer input      83.7 ps, root buffer input
1200   TT     62.8 ps                         66.2 ps
1200   FF     61.5 ps                         65.8 ps
====== ====== =============================== ===============================

``func`` and ``shift`` read the same figures. The worst pins are buffer
inputs at the end of long nets, so they move little with the corner, and
the ``clk_ring`` root input is set by the port's driver model on up to
37 um of wire to a root buffer that the tree builder leaves among its
first branches. At register clock pins the grade reads 32.6 ps at TT, the
README's earlier 29.0 ps row of the 900 MHz grade.

What followed
=============

The order of the levers follows from the split: gate the check-node state
and the syndrome rows at their groups (4,992 registers that change in at
most a tenth of their clocked cycles), end the tree at those gates rather
than buffer behind them, and keep each tree root beside its pin. Recovery
by threshold voltage was not taken up, since leakage is 0.13 mW of 33.7;
the SLVT share is 2.5%.
