.. ---------------------------------------------------------------------------
.. integration.rst
.. Integration of the kakapo macro in a column of eight
.. ---------------------------------------------------------------------------

=============================
Kakapo-LDPC integration notes
=============================

1. Macro and views
==================

1.1 Macro
---------

``kakapo`` is the Kakapo-LDPC decoder hardened as one ASAP7 macro of
146.88 x 293.76 um. It contains nine SRAMs, runs its decoder core on
``clk_core`` at 900 MHz (1.111 ns) and its register ring on ``clk_ring`` at
100 MHz, which is asynchronous to the core clock. Every output comes from a
flop or from a lockup latch (the scan outputs through an AND gate with
``scan_en``), and every channel, decoded-output and ring input but two goes
straight to a flop, so those port budgets cover one register and a wire.
``dec_ready`` also reaches the load enable of the port registers of
``dec_data`` and ``dec_last`` and the input select of ``dec_valid`` and
``ch_ready`` through logic, and ``ch_valid`` the input select of
``ch_ready``; the budgets of these two inputs cover that logic. The chip
places eight copies in one column as ``kakapo_stack``, copies ``u_dec0`` to
``u_dec7`` from south to north. Their ring and scan chains pass from each
copy to the next by abutment. Ports, packets and registers are given in the
Kakapo-LDPC interface, and function and layout in the Kakapo-LDPC
specification.

Release 1.2 is commit 50eb824. It holds the 900 MHz grade, unchanged from
release 1.1, and the speed grade 1200 (section 12). One ``make signoff`` of
each grade from a clean checkout (runs R25 and R26) judged both levels with
the release bars: each block passed, and each stack failed on ``ir`` alone.

Release 1.1 is commit 2d776bb, release 1.0's layout with the decoded
output's fix made as an ECO and 15 groups of spare cells (section 10). Its
``make signoff`` from a clean checkout (run R22) judged both levels with the
release bars: the block passed, and the stack failed on ``ir`` alone. The
rest of this section describes release 1.0, which is 1.1's base.

Release 1.0 is commit 947e583. Its ``make signoff`` from a clean checkout
(run R17) rebuilt the block from synthesis on the floorplan of R15, whose
east column of SRAMs is abutted from the south, and gave SIGNOFF PASS on
the block, also with the release bars (R18). It then built the stack of
eight from the block's views and gave SIGNOFF OPEN on the stack, with every
check passed but ``ir``, and the project's own checks all passed. The
stack's ``ir`` stays open with a 'tool:' reason (section 7.2). Every
figure below names the run that made it, and a figure that rests on the
SRAMs' typical-only models is marked as an estimate (section 8).

1.2 Hand-off views
------------------

The files that the integrator receives are listed below, as ``make
handoff`` writes them into ``build/handoff/``. The Liberty views, the
parasitics and the arrival files exist once for each corner, SS (0.63 V,
100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).

================================ ================================ =====================================================
File in ``build/handoff/``       Committed copy                   Content
================================ ================================ =====================================================
``kakapo.gds``                   none                             routed block merged with the kit's cell layouts, the
                                                                  SRAMs as black boxes
``kakapo.lef``                   ``views/kakapo.lef``             abstract: outline, signal pins on M4 and M5, VDD and
                                                                  VSS on M7, obstructions on M1 to M7
``kakapo_ss.lib``,               ``views/kakapo_ss.lib``,         timing view of one corner each (libraries
``kakapo_tt.lib``,               ``views/kakapo_tt.lib``,         ``kakapo_ss``, ``kakapo_tt``, ``kakapo_ff``)
``kakapo_ff.lib``                ``views/kakapo_ff.lib``
``kakapo.v``                     none                             routed Verilog netlist of the block
``kakapo_ss.spef``,              none                             extracted parasitics of the routed block, the same
``kakapo_tt.spef``,                                               extraction in all three files
``kakapo_ff.spef``
``kakapo_func.sdc``,             none                             the block's constraints of each mode, written from
``kakapo_shift.sdc``                                              the routed block at SS
``kakapo_pins.csv``              ``views/kakapo_pins.csv``        edge, place along the edge, layer and centre of
                                                                  every signal pin
``kakapo_ss_arrival.tcl``,       ``views/kakapo_ss_arrival.tcl``, mean arrival of ``clk_core`` and ``clk_ring`` at
``kakapo_tt_arrival.tcl``,       ``views/kakapo_tt_arrival.tcl``, the block's registers, ps
``kakapo_ff_arrival.tcl``        ``views/kakapo_ff_arrival.tcl``
none                             ``views/kakapo.sdc``             the constraints from which the Liberty views are
                                                                  written (section 1.3)
================================ ================================ =====================================================

The layout run (``make gds views``) writes the GDS, the parasitics, the
views and the netlist under ``build/kakapo/``, ``make commit-views`` copies
the nine committed files into ``views/``, and ``make handoff`` writes the
two constraint files and gathers the rest. The committed views were written
from the layout of R15. R16 rebuilt that layout from a clean checkout, and
the sign-off's rebuilt check found every committed view equal to the one
that R16 built. The GDS, the netlist, the parasitics and the hand-off
constraints are not committed and come from a build. ASAP7 has one set of
extraction rules, so the parasitics are the same at every corner.

The hand-off constraints of ``func`` and ``shift`` are the source
constraints (``constraints/kakapo_func.sdc`` and
``constraints/kakapo_shift.sdc``) as the timer writes them from the routed
block at SS, with each port delay given against a register clock pin inside
the block, so they read without the scripts that the source constraints
call. The committed ``views/kakapo.sdc`` is written the same way in the
session that writes the SS view, from the functional constraints with the
view's two changes of section 1.3. It is therefore no substitute for the
hand-off constraints.

1.3 Timing views
----------------

Each Liberty view is written in a session that holds the libraries
of its corner only, from the functional constraints with two changes. The
constraints' driving cell is left out, because the model would count it into
every arc from a port, and ``scan_en`` is left free, so that the view holds
the scan arcs of ``shift`` as well. ``test_mode`` stays at 0. The setup and
hold arcs carry the block's 5% derates and the clock-to-output arcs do not, so
the level above applies a 5% late cell derate to them (Kakapo-LDPC
specification, section 12).

Each view has 816 boundary arcs. ``check-views`` times the routed block at
each corner with a 10 ps transition and a 23.04 fF load, puts the 5% late
derate on the views' delay arcs, and takes as endpoints of each clock its
registers and the enables of its clock gates. The gates belong among the
endpoints because a gate is clocked ahead of the registers. The worst
``scan_en`` setup path ends at a gate clocked about 90 ps early, and its
enable check sets that view arc at SS (R15). Every arc agreed with the
routed block within 1.1 ps against the 10 ps that the project allows (R16).

2. Outline and pins
===================

2.1 Outline
-----------

The outline is frozen at 146.88 x 293.76 um (43,147.5 um\ :sup:`2`), with a
core margin of 1.08 um on every side (Kakapo-LDPC specification, section
9.1). The stack places every copy in ``R0``.

2.2 Signal pins
---------------

The signal pins are listed below by edge. Each is a 0.024 x 0.084 um shape at
the die edge, and its exact place is given in ``views/kakapo.lef`` and in
``views/kakapo_pins.csv``. The pin file orders the pins west to east on the
south and north edges and south to north on the west and east edges. The
spans below are those of the committed pin order, written from the layout
of R15.

====== ======================================================= ===== ===== ==========================
Edge   Pins, in order                                          Count Layer Span (um)
====== ======================================================= ===== ===== ==========================
west   ``ch_valid``, ``ch_ready``, ``ch_data[0:127]``          130   M4    y 93.180 to 142.716
west   ``rst_ring_n``, ``clk_ring``, ``clk_core``,             6     M4    y 144.108 to 149.628
       ``rst_core_n``, ``test_mode``, ``scan_en``
east   ``dec_ready``, ``dec_valid``, ``dec_last``,             67    M4    y 235.356 to 286.044
       ``dec_data[0:63]``
south  ``scan_in[0:7]``, ``ring_in_valid``,                    25    M5    x 41.148 to 105.708
       ``ring_in_data[0:7]``, ``scan_in[15]``,
       ``scan_in[8:14]``
north  ``scan_out`` and ``ring_out_*`` above their south       25    M5    x 41.148 to 105.708
       partners
====== ======================================================= ===== ===== ==========================

The floorplan places the pins from ``flow/kakapo/pins.csv``, which gives each
group its edge and each north pin its south partner. That file lists the
groups, not the final order. The floorplan puts the ring pins in the middle
of the south edge and spreads the core scan inputs on both sides of them, so
the order along the edge is the one in the table above and in the pin file.

2.3 Abutting pins
-----------------

Every north pin lies at exactly the x offset of its south partner, so the
ring and scan outputs of one copy meet the inputs of the copy placed directly
above it at the shared edge. The pairs and their x offsets from the macro's
west edge are listed below.

========================================== ================================================
South pin (input) and north pin (output)   x (um)
========================================== ================================================
``scan_in[0:7]``, ``scan_out[0:7]``        41.148, 44.796, 48.444, 52.092, 55.692,
                                           59.340, 62.988, 66.636
``ring_in_valid``, ``ring_out_valid``      69.132
``ring_in_data[0:7]``,                     70.092, 71.052, 72.012, 72.972, 73.932,
``ring_out_data[0:7]``                     74.892, 75.852, 76.812
``scan_in[15]``, ``scan_out[15]``          77.772
``scan_in[8:14]``, ``scan_out[8:14]``      83.868, 87.516, 91.164, 94.812, 98.412,
                                           102.060, 105.708
========================================== ================================================

2.4 Column of eight
-------------------

The stack is built from the block's views by ``make stack-gds``
(``rtl/kakapo_stack.sv``, ``flow/kakapo_stack/`` and the stack scripts of
``flow/lib/``). Its geometry is listed below.

=============================== ==============================================================
Item                            Value
=============================== ==============================================================
die                             167.616 x 2354.4 um (394,640 um\ :sup:`2`, R16)
core                            the whole die, with rows only in the strips and margins
strips, west and east           10.368 um each, the rows stopping 2 um short of the copies'
                                west and east edges
margins, south and north        2.16 um each, the rows stopping one row (0.27 um) short of
                                ``u_dec0``'s south and ``u_dec7``'s north edges
copy ``u_decK``                 lower left corner at (10.368, 2.16 + 293.76 K) um, ``R0``
cells of the stack              1,716 (R16): 1,626 port buffers (``BUFx4f``) and 90 spine
                                buffers (``BUFx12f``), 15 for each of six shared nets
stack signal layers             M2 to M6, the clock spines on M5 and M6
=============================== ==============================================================

The copies abut from south to north with no gap, so ``scan_out`` and
``ring_out_*`` of ``u_decK`` meet ``scan_in`` and ``ring_in_*`` of
``u_dec(K+1)``. Every port of the stack that serves one copy pin lies on the
die edge in line with that pin. Each channel pin of ``chK_*`` lies on the
west edge at the height of its pin on ``u_decK`` and each pin of ``decK_*``
on the east edge likewise, both on M4. The stack's ``ring_in_*`` and
``scan_in`` pins lie on the south edge at the x offsets of ``u_dec0``'s
pins plus the strip width, and ``ring_out_*`` and ``scan_out`` on the north
edge above ``u_dec7``'s, all on M5. The six shared pins sit at mid-height
of the west edge between ``u_dec3`` and ``u_dec4``, 0.96 um apart on M4,
where the spine of each shared net starts.

Each of those 1,626 ports has a buffer of the stack's own in the row of its
copy pin, beside the copy's edge, so the port sees one buffer input and
only the short wire from the buffer hangs on the copy pin. The buffers of
the channel ports stand in the west strip, those of the decoded ports in
the east strip, and those of the ring and scan ports of ``u_dec0`` and
``u_dec7`` in the south and north margins. The placement script finds each
port's copy pin by query and puts the buffer at the pin's height or x
offset. The port stage, from a stack port through its buffer to the copy
pin, is reserved in the stack's budgets (section 3.4).

The shared nets (``clk_core``, ``clk_ring``, ``rst_core_n``, ``rst_ring_n``,
``test_mode``, ``scan_en``) reach the copies through balanced spines in the
west strip. Each spine pairs the copies from south to north and puts a
buffer midway between each pair, so that every copy sees the same number of
buffers and the same length of wire, with a repeater at least every 200 um.
The clock spines use ``BUFx12f_ASAP7_75t_SL`` and the other four
``BUFx12f_ASAP7_75t_L``.

3. Port budgets and clock arrival
=================================

3.1 Block budgets
-----------------

The block's port budgets are listed below (Kakapo-LDPC specification,
section 10.2). Each budget is an external delay counted from the mean clock
arrival at the block's registers. The hold side is 0 for every port. The
clock uncertainties are 35 ps (``clk_core``) and 300 ps (``clk_ring``) for
setup and 8 ps for hold.

=================================== ====== ============ ========== =============================================
Ports                               Mode   Clock        External   Internal
=================================== ====== ============ ========== =============================================
``ch_data``, ``ch_valid`` in        func   ``clk_core`` 500 ps     576 ps, pin to first flop
``ch_ready`` out                    func   ``clk_core`` 500 ps     576 ps, flop to pin
``dec_ready`` in                    func   ``clk_core`` 555 ps     521 ps, pin to first flop
``dec_data``, ``dec_last``,         func   ``clk_core`` 555 ps     521 ps, flop to pin
``dec_valid`` out
``ring_in_*`` in                    func   ``clk_ring`` 4.0 ns     5.7 ns, pin to first flop
``ring_out_*`` out                  func   ``clk_ring`` 4.0 ns     0.7 ns from the falling edge (5.0 ns) to pin
``scan_in[0:14]`` in                func   ``clk_core`` 500 ps     576 ps, pin to first flop
``scan_out[0:14]`` out              func   ``clk_core`` 250 ps     271 ps from the falling edge (555 ps) to pin
``scan_in[15]``, ``scan_out[15]``   func   ``clk_ring`` 4.0 ns     as the ring ports
every port                          shift  its domain's 4.0 ns     10 ns period on both clocks
                                           clock
=================================== ====== ============ ========== =============================================

In ``func`` the reset pins are asynchronous and enter only the reset
synchronizers. Their delay is bounded at 1.0 ns, as are the crossings between
the two clocks, and hold is not checked on them. In ``shift`` they bypass the
synchronizers and keep the 4.0 ns of every port.

3.2 Clock arrival of the views
------------------------------

The views' budgets count from the mean clock arrival at the block's
registers, which the layout run writes beside the views for each corner. The
values of R15's layout, as the committed arrival files hold them, are listed
below.

============ ======== ======== ========
Clock        SS (ps)  TT (ps)  FF (ps)
============ ======== ======== ========
``clk_core`` 196.4    152.7    129.7
``clk_ring`` 164.2    129.3    110.9
============ ======== ======== ========

The arrival files are measured behind the clock pin, without the
constraints' driving cell. The sign-off's own clock latency includes that
cell (227.0 ps mean at SS in R17).

3.3 Clock balancing
-------------------

Each copy's trees hold their insertion delay at or below 350 ps and their
skew at or below 80 ps, on ``clk_core`` and on ``clk_ring`` alike
(Kakapo-LDPC specification, section 10.4). The figures at each corner are
listed below as ``check-clock-tree`` measured them in R17, with the derates
off, at every register and SRAM clock pin.

============ ====== ================ ===========
Clock        Corner Insertion, max   Skew
============ ====== ================ ===========
``clk_core`` SS     248.5 ps         24.7 ps
``clk_core`` TT     190.4 ps         21.5 ps
``clk_core`` FF     161.1 ps         21.3 ps
``clk_ring`` SS     213.5 ps         16.9 ps
``clk_ring`` TT     160.4 ps         11.2 ps
``clk_ring`` FF     132.6 ps         8.8 ps
limit               350 ps           80 ps
============ ====== ================ ===========

The block's sign-off measured a mean clock latency of 227.0 ps at SS, a
clock skew of 24.6 ps over all registers and 15.8 ps at the port registers
(R17).

The copies are identical, so each adds the same insertion delay behind its
clock pin. The chip therefore balances its clock to the eight copies' clock
pins and counts the block's mean arrival (section 3.2) behind each pin. The
stack does this with a spine for each clock (``BUFx12f_ASAP7_75t_SL``, M5 and
M6), which by construction gives every copy the same buffers and wire, and
with constraints that count each port's budget from its copy's clock pin plus
the block's mean arrival. The spine's latency is about 400 ps at SS (401 ps in
R08). Its derates of 5% each way put a pin's early arrival about 40 ps before
its late one, and the stack's hold budgets carry those 40 ps. The pin-to-pin
skew of the spine is not recorded as a figure. The stack's sign-off (R17)
carries it in the real arrivals at every copy.

Skew between copies does not threaten the hops between them. ``ring_out_*``
and ``scan_out`` are launched on the falling edge through a negative-level
lockup latch, so each hop from one copy to the next has half a period of
hold margin whatever the skew (Kakapo-LDPC specification, section 8).

3.4 Stack budgets
-----------------

The stack's port budgets are the block's, counted from the mean clock arrival
at the registers of the copy that a port serves (Kakapo-LDPC specification,
section 12). Because a copy's registers sit behind its Liberty view, the
stack's constraints give each budget from the copy's clock pin and add the
block's mean arrival of the session's corner (``set_copy_budget`` in
``constraints/kakapo_stack_copies.tcl``). Each budget is also the block's
less the port stage, the buffer and wires between a stack port and its copy
pin (section 2.4). ``make stack-port-stage`` reports the slowest stage of
each group of ports at SS with the late derate. Its worst figures and the
reserves that the stack's constraints take for them are listed below.

========= ======================= =========
Direction Slowest port stage      Reserve
========= ======================= =========
input     73.5 ps (R15)           80 ps
output    40.0 ps (R15,           50 ps
          ``dec0_data[8]``)
========= ======================= =========

The stack's budgets are listed below. *mean* is the arrival of section 3.2
for the port's clock.

================================== ========================================== ==============================
Port                               Setup side, from the copy's clock pin      Hold side, from the copy's pin
================================== ========================================== ==============================
``chK_data``, ``chK_valid`` in     420 ps + *mean*                            *mean* + 40 ps
``chK_ready`` out                  450 ps - *mean*                            40 ps - *mean*
``decK_ready`` in                  475 ps + *mean*                            *mean* + 40 ps
``decK_data``, ``decK_last``,      505 ps - *mean*                            40 ps - *mean*
``decK_valid`` out
``ring_in_*``, ``scan_in[15]``     3.92 ns from *mean* at ``u_dec0``          as above
``ring_out_*``, ``scan_out[15]``   3.95 ns from *mean* at ``u_dec7``          as above
``scan_in[0:14]`` in ``func``      420 ps from *mean* at ``u_dec0``           as above
``scan_out[0:14]`` in ``func``     200 ps, with the paths to the port false   false as well
every port in ``shift``            4.0 ns, the shared inputs from ``u_dec0``  as above
================================== ========================================== ==============================

At SS, for example, ``chK_data`` is given 616.4 ps of input delay from
``u_decK``'s clock pin for setup and 236.4 ps for hold, with the arrival of
R15. In ``shift`` every port keeps 4.0 ns with no port stage taken off. In
``func`` the paths to the stack's ``scan_out`` ports are false, because the
gate at the end of each chain in ``u_dec7`` holds them at 0 while
``scan_en`` is 0, which the copy's view cannot show. The stack's testbench
checks that every ``scan_out`` stays 0 in that state. The hops between
copies stay timed.

4. Resets
=========

4.1 Lengths
-----------

Each domain has an active-low reset pin and a two-flop reset synchronizer.
The minimum pulse lengths are listed below (Kakapo-LDPC interface, section
8.1, derived in the Kakapo-LDPC specification, section 7.4). They hold for
each reset alone and for both together.

============== ============ ============================ =======
Reset          Domain       Minimum length               Value
============== ============ ============================ =======
``rst_core_n`` ``clk_core`` 5 ``clk_ring`` periods       50.0 ns
``rst_ring_n`` ``clk_ring`` 4 ``clk_ring`` periods       40.0 ns
============== ============ ============================ =======

Both clocks must run while either reset is asserted. The resets may be
asserted and released in any order and at any phase of either clock. At
power-up both must be asserted together for their minimum lengths. A
domain's logic takes its reset values by the fourth rising edge of its clock
after the pin falls, and it runs again from the third or fourth rising edge
after the pin rises. With ``test_mode`` at 1 the pins bypass the synchronizers
and drive the resets directly, and the tester holds both pins static while it
shifts.

In the stack, both reset pins reach all eight copies through their spines.
A spine passes both edges of a pulse through the same buffers and wire, so
the block's minimum lengths apply at the stack's pins, and all copies are
reset together.

4.2 Ports in reset
------------------

The state of the ports in each reset is listed below (Kakapo-LDPC
interface, sections 2 and 8).

======================== ============================== ==================================== ========================
Port                     Core reset alone               Ring reset alone                     Both resets
======================== ============================== ==================================== ========================
``ch_ready``             0, and it stays 0 after the    unchanged                            0, as in a core reset
                         reset until ``CTRL.ENABLE``
                         is set
``dec_valid``,           0, the word in flight is       unchanged, a word in flight          0
``dec_last``,            abandoned without a status     completes and is returned
``dec_data``             beat
``ring_out_valid``,      unchanged, the ring node       0, and ``ring_out_valid`` stays 0    0, as in a ring reset
``ring_out_data``        keeps forwarding               until the node has seen a cycle
                                                        with ``ring_in_valid`` at 0
``scan_out``             0 while ``scan_en`` is 0, in   as in a core reset                   as in a core reset
                         and out of reset
inputs                   a transfer in the cycles       as in a core reset                   as in a core reset
                         before the logic enters
                         reset can be accepted, and
                         is then lost
======================== ============================== ==================================== ========================

A core reset returns the core registers to their reset values, so
``CTRL.ENABLE`` is 0 afterwards, and it keeps the SRAM contents, the maps
among them. While the ring node sees the core in reset, a REG_WRITE or
MAP_WRITE for the core is dropped and sets ``RING_STATUS.DROPPED``, and a
REG_READ of a core register is answered at once with the abandoned flag and
data 0. A ring reset clears ``RING_STATUS`` and the ring node, cuts off a
packet being received or forwarded, and leaves the core decoding. With both
resets, all transfers between the domains are abandoned without a status
bit. After releasing ``rst_ring_n`` the host holds ``ring_in_valid`` at 0
for at least four ``clk_ring`` cycles before the first header.

5. Ring
=======

5.1 Chaining
------------

The 8-bit ring enters the stack at ``u_dec0`` and leaves it at ``u_dec7``.
``ring_out_*`` of each copy feeds ``ring_in_*`` of the copy above it by
abutment. A forwarded byte sampled at rising edge *E* leaves on the falling
edge after edge *E* + 1, and the next copy samples it at edge *E* + 2. The
latency is therefore two ``clk_ring`` cycles a copy and 16 cycles through the
stack (Kakapo-LDPC interface, section 5.3).

A ring byte from the copy below arrives about 5.2 ns after the rising edge,
later than the 4.0 ns that the block's input budget assumes. Because
``ring_in_*`` goes straight to a flop, the hop keeps about 4.4 ns of setup
slack (both estimates, Kakapo-LDPC specification, section 10.2). A timing
session of the project on the stack's first layout measured the ring hops at
+4408 ps setup and +5087 ps hold at SS (R08, on views older than R06). The
stack's full sign-off times them with the real arrivals (R16).

5.2 Hop-count addressing
------------------------

A packet is a header ``{cmd[2:0], hop[4:0]}`` followed by its payload in
consecutive cycles. Copy *k* is the *k*-th copy that a packet from the host
meets, so in the stack copy *k* is ``u_dec`` *k*. The hop field of REG_WRITE,
REG_READ and MAP_WRITE selects the copy as listed below (Kakapo-LDPC
interface, section 5.2).

============ ============================================================
hop          Action of the copy
============ ============================================================
0            the copy consumes the packet and does not forward it
1 to 30      the copy forwards the packet with hop decreased by one
31           REG_WRITE and MAP_WRITE are consumed and forwarded unchanged,
             so every copy takes them
31           a REG_READ is taken as hop 0, by ``u_dec0``
============ ============================================================

A packet with hop 8 to 30 leaves the stack at ``u_dec7`` with its hop
decreased by eight. NOP, READ_REPLY and the reserved commands are forwarded
unchanged. A copy answers a REG_READ addressed to it with a READ_REPLY, which
the copies north of it forward unchanged and which leaves the stack at
``u_dec7``. The host keeps at most one REG_READ in flight and sends no
further packet until its reply has left the stack. Register ``ID`` (0x18) of every copy reads 0x4B4C0001, so the
copies are told apart by hop count only. The stack's testbench reaches every
copy by hop count and by broadcast (Kakapo-LDPC specification, section 12).

6. Scan
=======

6.1 Chains
----------

The block has 16 scan chains (Kakapo-LDPC specification, section 8). Chains
0 to 14 hold the core flops on ``clk_core`` and chain 15 the ring flops on
``clk_ring``, so no chain crosses a clock. Each chain ends in a
negative-level lockup latch, so ``scan_out`` changes on the falling edge, and
in an AND gate with ``scan_en``, so ``scan_out`` is 0 outside shift. The
lengths are listed below.

========== ============ =============== ====================== ==========================
Chains     Clock        Flops a copy    Flops through 8 copies Pins (x, section 2.3)
========== ============ =============== ====================== ==========================
0 to 14    ``clk_core`` 824 each (R11)  6,592 each             41.148 to 66.636 and
                                                               83.868 to 105.708 um
15         ``clk_ring`` 393 (R11)       3,144                  77.772 um
all 16                  12,753 (R11)    102,024
========== ============ =============== ====================== ==========================

The lengths through eight copies are eight times the block's. ``check-scan``
flushed all 16 chains of the block through their lockup latches and gates,
and every pattern came out after exactly the chain's length (R11, on the
layout of R09), so the latch adds no shift cycle. The 15 spare flops of
release 1.1 stay off the chains (section 10.3). ``check-stack-scan`` shifts a
256-bit random pattern through every chain of the routed stack, with each
copy simulated from the block's routed netlist and no delays, and every
pattern leaves after exactly the chained length of the table (R21, R22). With
one hop between copies left open, or one copy bypassed on chain 15, the
check fails. The hops themselves are timed in both modes by the stack's
sign-off and by ``check-stack-flat`` in ``shift``.

6.2 Chaining and shift
----------------------

``scan_out[k]`` of ``u_decK`` feeds ``scan_in[k]`` of ``u_dec(K+1)`` by
abutment, so stack chain *k* runs from the stack's ``scan_in[k]`` at
``u_dec0`` to its ``scan_out[k]`` at ``u_dec7``. In shift ``scan_en`` and
``test_mode`` are 1, both clocks run at 100 MHz, every clock gate is held open
by its test enable, and every port keeps a budget of 4.0 ns. In functional
operation ``scan_en`` and ``test_mode`` are 0.

7. Supplies
===========

7.1 Pins and straps
-------------------

The block's grid has M1 and M2 rails, M5 and M6 straps and vertical M7
straps, and its VDD and VSS pins are those M7 straps. The chip's M8 and M9
straps lie above (Kakapo-LDPC specification, section 9.3). The supply pins
and the straps that the chip puts over them are listed below.

============================ ==================================================================
Item                         Value
============================ ==================================================================
block VDD pins               27 M7 straps, 0.544 um wide, centres at x = 4.104 + 5.4 *i* um
                             (*i* = 0 to 26), from y = 1.071 to 292.689 um
block VSS pins               27 M7 straps, 0.544 um wide, centres at x = 3.080 + 5.4 *i* um,
                             same span
chip M8 straps               horizontal, 1.6 um, VDD at 10 um and VSS at 30 um into every
                             40 um of each copy, 8 VDD and 7 VSS straps a copy
chip M9 straps               vertical pairs of 1.6 um straps 2.0 um apart, 19.656 um pitch,
                             from the south edge of the stack to the north edge
bumps (assumed)              every 40 um along each M9 strap, 16 um pads
stack strips                 M1 and M2 rails in the rows, two M5 pairs and M6 straps at a
                             5.4 um pitch, one M7 pair under each strip's M9 pair, joined by
                             M8 pairs every 20 um
stack margins                M1 and M2 rails only, which reach the strips at both ends, and no
                             M5, which would cross the ring and scan pins
============================ ==================================================================

The block's IR run is fed only where its M7 straps cross those M8 straps, so
its share includes the lateral drop in the block's M7 and M5. A chip whose M8
straps stand elsewhere over the copies must repeat the block's IR run with
those feed points. The grids are made by ``flow/kakapo/pdn.tcl`` for the
block (``flow/kakapo_1200/pdn.tcl`` for the speed grade 1200, with the same
M7 straps) and ``flow/kakapo_stack/pdn.tcl`` for the stack.

7.2 Static IR drop
------------------

The static IR-drop limit of 3% a rail is split as 1% in the block and 2% in
the stack's M8 and M9. The figures are listed below. All rest on the SRAMs'
assumed power and are estimates.

=============================================== ======= ========================= ======
Share                                           Limit   Measured                  Run
=============================================== ======= ========================= ======
block, VDD                                      1%      0.71% (4.97 mV)           R17
stack, sign-off ``ir``                          2%      6.56% (VDD), 5.54% (VSS), R16
                                                        open
stack, ``check-stack-ir``                       2%      1.045% (VDD, 7.32 mV),    R16
                                                        1.006% (VSS, 7.04 mV)
=============================================== ======= ========================= ======

The block's figure is that of the layout of R15, as R17 built it again
from a clean checkout (0.71% in R14 on the layout of R09 as well).

The sign-off's ``ir`` at the stack stays open with a 'tool:' reason. Its
voltage file lists one VDD and one VSS terminal for each copy, on M1 at the
copy's centre, for example::

   u_dec5,VDD,M1,84.6720,1617.8400,0.654057
   u_dec7,VSS,M1,83.6480,2205.3600,0.038791

so the solver attaches each copy's whole current at that one point, and the
copies read 0.654 to 0.670 V on VDD by where their centre falls against the
M9 straps (R20). Its figure thus holds each copy's current bunched at one
point rather than the stack's share of M8 and M9. The sign-off read 6.61%
and 5.58% in R10 and R14, and 6.56% and 5.54% since R16. The project's ``check-stack-ir``
spreads each copy's power over its M7 pins where the block's run is fed,
takes each copy at 103.4 mA (R16), and stands in for it.

The block draws 72.41 mW on the workload at TT and the stack of eight
579.67 mW (R16), both estimates.

8. SRAM models
==============

The nine SRAMs are ASAP7 fakeram macros, listed below (Kakapo-LDPC
specification, section 11.4).

=================== ===== ================ ==================
Macro               Count Size (um)        Power taken (mW)
=================== ===== ================ ==================
``fakeram7_64x256`` 4     33.25 x 46.80    3.0 each
``fakeram_256x128`` 1     16.72 x 84.00    3.0
``fakeram_256x64``  4     16.72 x 42.00    2.0 each
=================== ===== ================ ==================

The macros have a typical timing view only, which serves every corner. The
constraints of both modes therefore derate them by 10% each way instead of
the 5% on every other cell and net, and the sign-off requires that 10% on
instances with only a typical view. Their simulation models stand in
``sim/``, as ``signoff/kakapo.toml`` lists them. The macros have no layout,
so the block's GDS holds them as black boxes. Their power is the assumed
figure of the table (23 mW in all).

Every figure on a path to or from an SRAM is therefore an estimate. So are
the block's worst setup slack of +199.2 ps and hold slack of +13.0 ps (R16)
as far as their paths touch an SRAM, the power of the block and of the
stack, and every IR figure of section 7.2. The views' boundary arcs do not
rest on the SRAMs, because every port path ends at or starts from a register
of the port logic and none passes an SRAM. The stack's sign-off in
section 9 times the copies by those arcs alone, while the flat check also
times the paths inside the copies, so its flat slacks are estimates in the
same way.

9. Timing of the stack
======================

9.1 Sign-off of eight copies
----------------------------

The stack's sign-off (``signoff/kakapo_stack.toml``) is the timing check of
eight stacked instances. It takes ``kakapo`` as a macro with the block's
abstract, GDS, Liberty views at SS, TT and FF and the block's sign-off
report, which gives each copy's power. It times the copies by their views in
``func`` and ``shift`` at every corner, together with the port buffers and
the ring and scan hops between the copies, against the stack's constraints
of section 3.4. The results of R16 and of the project's flat check in the
same run are listed below. The flat slacks are estimates as far as their
paths touch an SRAM (section 8).

========================================================== ==================== ======
Figure                                                     Result               Run
========================================================== ==================== ======
setup slack, worst mode and corner                         +100.9 ps            R16
hold slack, worst mode and corner                          +28.5 ps             R16
flat setup slack, ``func``, SS                             +239.6 ps            R16
flat hold slack, ``func``, FF                              +13.5 ps             R16
boundary slacks of the flat netlist against the views      -2.4 to +4.9 ps      R16
(624, three corners, 10 ps allowed)
========================================================== ==================== ======

``check-stack-flat`` times the routed stack twice at each corner and mode,
once with the copies as their views and once flat, with the block's netlist
and parasitics under each copy's instance path. It compares the slack of every
bus between the stack and each copy (88 functional and 16 scan buses, setup
and hold).

9.2 Repeating the check
-----------------------

The stack's flow and constraints read the views from ``build/kakapo/views``
and the GDS from ``build/kakapo/final.gds``. The committed views equal the
rebuilt ones (section 1.2), so a run on a fresh build uses the same views.
``make signoff`` runs every level from a clean checkout, as in R16: the
block's layout and views, ``make signoff-block``, ``make stack-gds``, ``make
stack-power-sources``, ``make stack-signoff`` and then every one of the
project's own checks (``make checks``). A step that fails does not stop the
others, and the target fails at the end. The steps can also be run one at a
time, as listed below in order.

====================================== ==========================================================
Command                                Result
====================================== ==========================================================
``make gds views``                     the block's layout, GDS and views in ``build/kakapo/``
``make signoff-block``                 the block's sign-off report, which gives each copy's power
``make stack-gds``                     the stack of eight from the views, ``build/kakapo_stack/``
``make stack-power-sources``           the assumed bumps on the stack's M9 straps
``make stack-signoff``                 the stack's sign-off in ``build/signoff_stack/``
``make stack-port-stage``              the slowest port stage of each group of ports at SS
``make check-views``                   the views' boundary arcs against the routed block
``make check-stack-flat``              flat timing against the views, three corners, both modes
``make check-stack-ir``                the stack's share of the static drop
====================================== ==========================================================

``make stack-early`` runs the stack's early sign-off on its synthesized
netlist, as CI does. Where the block has not been built, it copies the
committed views into ``build/kakapo/views``, which they equal.

The stack's constraints take the arrival file of the session's corner, named
by the sign-off or by ``scripts/stack_timing.tcl``, and SS otherwise.
``scripts/stack_timing.tcl`` adds the block's 1 ns crossing bounds, which lie
inside the copies, to both of its runs. ``scripts/check_stack_flat.py`` fails
on a flat setup slack below 0 at SS, a flat hold slack below 0 at SS or FF, a
bus timed in one run only, and a boundary slack that differs from the views'
by more than 10 ps.

10. Release 1.1
===============

10.1 Change
-----------

Release 1.1 changes one thing in the function: the port registers of the
decoded output load the queue's head only when it holds a beat. While
``dec_valid`` is 0, ``dec_data`` and ``dec_last`` hold the last beat shown,
or 0 after a core reset, so a chip's four-state simulation no longer sees
them unknown (Kakapo-LDPC interface, section 2). Every beat shown while
``dec_valid`` is 1 is the same as in release 1.0.

The change was made as an ECO on release 1.0's routed layout. The base is
rebuilt by ``make`` from the committed files and must give release 1.0's
final DEF. The ECO replaced the gates in front of the 65 data and last
registers, added 15 groups of spare cells and routed the changed nets
again. No cell of release 1.0 moved or changed size. The sign-off's frozen
check holds pins, pin order, outline and placement against the base, with
the 311 removed gates listed, and counts 698 cells added and 1,321 nets
rerouted (R21, R22).

10.2 Files to swap
------------------

The abstract (``kakapo.lef``) and the pin order are equal to release
1.0's byte for byte, so the stack's floorplan, pins and power grid stand.
Integration swaps the files below and times the stack again.

================================ =================================================================
File                             Change from release 1.0
================================ =================================================================
``kakapo.gds``                   new cells and wires in the ECO's area and at the spare groups
``kakapo.v``                     the new gates, the removed ones and the spares
``kakapo_*.spef``                the rerouted nets
``kakapo_ss.lib`` and TT, FF     only the ``dec_*`` arcs moved by more than 2 ps: clock to
                                 ``dec_data`` up to 40.7 ps later at SS, ``dec_last`` 20.0 ps,
                                 ``dec_valid`` 10.4 ps; ``dec_ready`` setup 7.2 ps more and hold
                                 19.6 ps less (R21, R22)
``kakapo_*_arrival.tcl``         unchanged, since the clock tree is release 1.0's
``kakapo_func.sdc``,             the reference register of the port delays, which is the register
``kakapo_shift.sdc``             nearest the mean clock arrival
================================ =================================================================

10.3 Spare cells
----------------

The block carries 15 groups of 13 spare cells each (195 cells), spread so
that every point of the standard-cell area lies within 38.0 um of a group
(Kakapo-LDPC specification, section 9.4, which lists the contents and the
group centres). The cells are named ``spare_gNN_ROLE``, the tie cell of a
group ``spare_gNN_tie`` and its net ``spare_gNN_low``. The layout flow
writes each cell's placed origin to ``spares.csv`` in the block's build
folder (columns ``group``, ``instance``, ``master``, ``x`` and ``y`` in
um).

Every input of a spare is held low by its group's tie cell, the clock of
the spare flop included, and every output is open. The gates and tie cells
are dont_touch, which the database also enforces on their connections, so a
metal-only fix must clear dont_touch on the cells that it uses before it
moves their inputs. The spare flops are not dont_touch, because a
dont_touch flop stops the clock tree builder, and the timer lists their
tied clock pins as unclocked (15 pins). They are not on the scan chains.

11. Open items
==============

The open items are listed below (Kakapo-LDPC README, section 4). Every
sign-off item that is not met stands in ``signoff/pending`` with its reason,
and the first three rows hold all of those entries.

====================================== ==================================================================
Item                                   State
====================================== ==================================================================
stack IR drop                          ``ir`` 6.56% (VDD) and 5.54% (VSS) against 2% (R16), open with a
                                       'tool:' reason: its voltage file holds one terminal a copy, at the
                                       copy's centre, so the solver attaches each copy's whole current at
                                       one point (section 7.2).
                                       ``check-stack-ir`` stands in at 1.045% and 1.006% (R16), both
                                       estimates.
block mutant survivors                 mutants 7, 12, 21 and 108 of R14's draw change no output, and each
                                       has its own entry. Mutant 7 opens the decision clock gate more
                                       often, and mutant 12 adds writes of zero sums to sum bank 0 during
                                       a channel load. Mutant 21 holds the word clock gate open while the
                                       block holds no word, which changes only idle power. Mutant 108
                                       lets the parity register of lane 24 toggle between its handover
                                       and its next reload.
stack mutant survivors                 mutants 4, 11, 14 and 23 and control mutant 106 of R16's draw
                                       change no output of the stack's testbench, and each has its own
                                       entry. Mutants 11 and 106 hold an SRAM read enable at 1 (copy 7's
                                       ``u_ram_esa``, copy 1's channel SRAM), and mutant 14 holds copy
                                       3's weight-count clock gate open. The own check
                                       ``check-idle-watch`` sees these three and block mutant 21 (R19),
                                       but it binds into the SRAM and clock gate models, which a sign-off
                                       testbench may not do, so the sign-off's mutant runs do without it.
                                       Mutant 23 inverts the sign of one lane's message in copy 5, and
                                       every use of that sign cancels the inversion, so no run can show
                                       it. Mutant 4 lets copy 1's ring node load its held request
                                       registers with a request that it drops in a core reset, as
                                       specified, and the next launch reloads them before the core reads
                                       them. The mutants reached 86.7% of all and 95.0% of control
                                       mutants against bars of 85% and 70% (R16 and R17).
SRAM models                            the SRAMs have a typical timing view only, derated by 10% at
                                       every corner, and an assumed power, so every figure on an SRAM
                                       path, the power and the IR figures are estimates (section 8)
====================================== ==================================================================

12. Speed grade 1200
====================

12.1 Grade
----------

The speed grade 1200 runs ``clk_core`` at 1,200 MHz (833 ps), a quarter of
a 4,800 MT/s NAND interface, and takes the slot of release 1.1 in the same
column of eight (Kakapo-LDPC specification, section 14). Its abstract and
pin order are release 1.1's byte for byte, so the stack's floorplan, pins,
supply straps and power grid of sections 2 and 7 serve either grade. Its
RTL is release 1.1's with clock gates of its own beside the check-node
state and the syndrome rows (Kakapo-LDPC specification, section 14.6), so
ports, ring, resets, scan and throughput in cycles are unchanged. Its
layout, netlist, parasitics, timing views and clock arrivals are its own,
because it is laid out in full at 833 ps, with its own clock tree and its
own grid below M7.

The core port budgets keep the 900 MHz grade's share of the period, and
the crossings and reset inputs are bounded by one core period. The SRAM
power taken for IR scales with the clock. The grade's standard cells draw
26.59 mW at TT on the testbench's workload with the clock gates, against
33.63 mW in release 1.2 (trial layout of R29 and R26), and its whole power
and IR drop are stated with its run record in the README. Every pin of the
grade's clock trees keeps a transition of at most 80 ps at each corner
(specification, section 14.7).
The block budgets that differ from section 3.1 are listed below,
with the external delay of each grade and the internal time that the 1200
grade leaves.
Ring, chain 15 and ``shift`` budgets are unchanged.

=================================== ====== ======== ======== ==============================================
Ports                               Mode   900 MHz  1200     Internal, 1200 grade
=================================== ====== ======== ======== ==============================================
``ch_data``, ``ch_valid`` in        func   500 ps   375 ps   423 ps, pin to first flop
``ch_ready`` out                    func   500 ps   375 ps   423 ps, flop to pin
``dec_ready`` in                    func   555 ps   416 ps   382 ps, pin to first flop
``dec_data``, ``dec_last``,         func   555 ps   416 ps   382 ps, flop to pin
``dec_valid`` out
``scan_in[0:14]`` in                func   500 ps   375 ps   423 ps, pin to first flop
``scan_out[0:14]`` out              func   250 ps   187 ps   195 ps from the falling edge (416 ps) to pin
reset pins and crossings            func   1.0 ns   833 ps   bound on delay, hold not checked
=================================== ====== ======== ======== ==============================================

12.2 Files
----------

Integration takes the files below for each grade. The abstract and the pin
order are one pair for both grades, and the grade's sign-off holds its
built ones equal to the committed pair byte for byte in its rebuilt rows.

======================== ======================================= ===================================================
Content                  900 MHz grade                           1200 grade
======================== ======================================= ===================================================
abstract                 ``views/kakapo.lef``                    ``views/kakapo.lef``, the same file
pin order                ``views/kakapo_pins.csv``               ``views/kakapo_pins.csv``, the same file
timing views             ``views/kakapo_{ss,tt,ff}.lib``         ``views/kakapo_1200/kakapo_{ss,tt,ff}.lib``
mean clock arrivals      ``views/kakapo_{ss,tt,ff}_arrival.tcl`` ``views/kakapo_1200/kakapo_{ss,tt,ff}_arrival.tcl``
constraints of the views ``views/kakapo.sdc``                    ``views/kakapo_1200/kakapo.sdc``
GDS, netlist, parasitics ``make handoff``                        ``make GRADE=1200 handoff``
constraints of each mode ``make handoff``                        ``make GRADE=1200 handoff``
======================== ======================================= ===================================================

Both grades' Liberty views keep the library names (``kakapo_ss``,
``kakapo_tt``, ``kakapo_ff``) and the cell name ``kakapo``, so the stack's
instances need no change, and a timing session reads the views of one grade
only. ``make GRADE=1200 handoff`` writes the grade's set into
``build/handoff_1200/``, beside the 900 MHz grade's ``build/handoff/``. The
grade's hand-off constraints are written from its own constraints of each
mode, so ``func`` carries ``clk_core`` at 833 ps. The files bear the same
names in both grades, so a chip should check that period before it times
the stack.

12.3 Clock arrival
------------------

The mean clock arrivals of the grade's gated layout (release 1.3's
candidate), as its committed arrival files hold them, are listed below
beside those of section 3.2 and of the grade's first layout (release 1.2).

============ ============= ======== ======== ========
Clock        Grade         SS (ps)  TT (ps)  FF (ps)
============ ============= ======== ======== ========
``clk_core`` 900 MHz       196.4    152.7    129.7
``clk_core`` 1200, 1.2     203.8    158.0    133.8
``clk_core`` 1200, gated   218.5    169.0    142.9
``clk_ring`` 900 MHz       164.2    129.3    110.9
``clk_ring`` 1200, 1.2     166.5    130.5    111.0
``clk_ring`` 1200, gated   158.2    124.7    106.7
============ ============= ======== ======== ========

They are measured as in section 3.2, behind the clock pin and without the
constraints' driving cell. The grade's trees are built anew. In the gated
layout the registers behind a leaf gate are clocked through one more cell,
and the tree is balanced for them, so the core arrival lies 22.1 ps later
than the 900 MHz grade's at SS, and a chip must take the arrival files of
the layout that it integrates. The chip
balances its clock to the eight copies' clock pins as in section 3.3 and
counts the grade's mean arrival behind each pin. The insertion and skew
limits of section 3.3 apply unchanged.

12.4 Stack budgets
------------------

The grade's stack budgets are its block budgets less the port stage
reserves of section 3.4 (80 ps on inputs, 50 ps on outputs), given from the
copy's clock pin plus the grade's mean arrival of the session's corner
(``constraints/kakapo_stack_1200_copies.tcl`` reads the grade's arrival
files). They are listed below, where *mean* is the arrival of section 12.3
for the port's clock.

================================== ========================================== ==============================
Port                               Setup side, from the copy's clock pin      Hold side, from the copy's pin
================================== ========================================== ==============================
``chK_data``, ``chK_valid`` in     295 ps + *mean*                            *mean* + 40 ps
``chK_ready`` out                  325 ps - *mean*                            40 ps - *mean*
``decK_ready`` in                  336 ps + *mean*                            *mean* + 40 ps
``decK_data``, ``decK_last``,      366 ps - *mean*                            40 ps - *mean*
``decK_valid`` out
``ring_in_*``, ``scan_in[15]``     3.92 ns from *mean* at ``u_dec0``          as above
``ring_out_*``, ``scan_out[15]``   3.95 ns from *mean* at ``u_dec7``          as above
``scan_in[0:14]`` in ``func``      295 ps from *mean* at ``u_dec0``           as above
``scan_out[0:14]`` in ``func``     137 ps, with the paths to the port false   false as well
every port in ``shift``            4.0 ns, the shared inputs from ``u_dec0``  as above
================================== ========================================== ==============================

At SS, for example, ``chK_data`` is given 513.5 ps of input delay from
``u_decK``'s clock pin for setup and 258.5 ps for hold, with the arrival of
the grade's gated layout.

In ``func`` the grade's stack also checks the setup of the hops between
copies on chains 0 to 14 one period later, through the ``scan_out[0:14]``
pins of ``u_dec0`` to ``u_dec6``, with hold at its own edge. The hops are
launched at the falling edge by a lockup latch, and at 833 ps the worst of
them missed by 5.7 ps on a single-cycle check (R24), while the gate at the
end of each chain holds ``scan_out`` at 0 as long as ``scan_en`` is 0
(Kakapo-LDPC specification, section 14.5). ``shift`` times the hops in
full. A chip that times the grade's stack with its own constraints needs
the same multicycle path in ``func``, because the copies' views keep the
scan arcs of both modes.
