.. ---------------------------------------------------------------------------
.. spec.rst
.. Specification of the Kakapo-LDPC decoder block and stack
.. ---------------------------------------------------------------------------

=========================
Kakapo-LDPC specification
=========================

1. Design
=========

Kakapo-LDPC is a layered finite-alphabet decoder for one quasi-cyclic LDPC
code of 9,216 bits at rate 8/9. It sits behind the hard-decision decoders of
an SSD controller and receives the words that they fail to correct. Each word
arrives as 2-bit channel values (a hard read and a soft read), is decoded in up
to 16 rounds, each with its own variable-node map, and leaves as 8,192 data
bits and a status word.

The block ``kakapo`` is hardened once as an ASAP7 macro with nine SRAMs and
runs its core at 900 MHz. The controller places eight copies in one column as
``kakapo_stack``, copies ``u_dec0`` to ``u_dec7`` from south to north. The
copies abut, and the register ring and the scan chains pass from each copy to
the next. Ports, packets, registers and reset outcomes are given in the
Kakapo-LDPC interface.

The block contains the units below, one module per file. ``LANES`` is 64, so
each 128 x 128 circulant is processed in two halves of 64 variables.

============ ===== =====================================================================
Unit         Count Function
============ ===== =====================================================================
chan_in      1     channel input port, writes the channel SRAM and clears the sums
layer_seq    1     layer and phase schedule, SRAM addresses, stall control, early stop
round_seq    1     rounds, map reads, restarts, snapshot commit, status word
cyc_shift    2     64-lane cyclic shifters, forward (6 bits a lane) and backward (5 bits)
vn_lane      64    old message, extrinsic, map lookup, new sum, decision and flip
map_bank     1     map registers, one 192-bit copy for each group of 16 lanes
cn_unit      64    running minimum state and parity of two checks
cn_store     1     bit-plane transfer of check-node state to and from its SRAM
syndrome     1     1,024 parities, two 64-lane one-bit rotators, weight, best iteration
dec_out      1     decisions, output beats and status beat
ring_node    1     ring parser, ring-local register, map-word staging
cfg_regs     1     core registers
wrappers           SRAMs, clock gates, synchronizers, reset synchronizers, handshakes
============ ===== =====================================================================

2. Code
=======

The parity-check matrix is built from an 8 x 72 base matrix of 128 x 128
circulant permutations. Block column *j* (0 to 71) holds code bits *n* = 128
*j* + *v*, *v* = 0 to 127. Columns 0 to 63 carry the data and columns 64 to 71
the parity. Each column has three circulants, in three different layers, so
each of the 8 layers holds 27 circulants and each check has degree 27. In layer
*l*, variable *v* of column *j* is joined to check *c* = (*v* + *s*) mod 128,
where *s* = *s* (*l*, *j*) is the circulant's shift.

The parity part of the base pattern (columns 64 to 71) is invertible over
GF(2). Because x\ :sup:`128` - 1 = (x + 1)\ :sup:`128` over GF(2), this is the
condition for the 1,024 x 1,024 parity part of the matrix to be invertible for
any shifts, so the matrix has full rank 1,024. The shifts are chosen so that
the graph has no 4-cycles and few 6-cycles.

Column *j* keeps its sums in bank *j* mod 3, and each layer holds nine columns
of each bank. Each layer has a column order: position *p* (0 to 26) of layer
*l* holds a column of bank *p* mod 3. No column at positions 23 to 26 of layer
*l* stands at positions 0 to 3 of layer (*l* + 1) mod 8, which includes the
step from layer 7 to layer 0 (section 5.5).

The reference model generates the table once, from a fixed seed, into two
committed files that state their generator in their first line:

* ``tests/cases/code_table.txt``, the readable table.
* ``rtl/kakapo_code_pkg.sv``, a package of constants with, for each layer and
  position, the column, shift and bank and the other two layers of the column
  with their shifts, and for each column its first layer.

3. Formats and arithmetic
=========================

3.1 Formats
-----------

The number formats are listed below.

============== ==== ===================================================================
Quantity       Bits Coding
============== ==== ===================================================================
channel value  2    ``ch[1]`` hard read, ``ch[0]`` soft read (1 = strong)
sum *S*        4    two's complement, -7 to +7, the total of the bit's check messages
message        3    sign and magnitude, {sign, mag[1:0]}, value (-1)\ :sup:`sign` mag
extrinsic *E*  4    two's complement, -7 to +7
map entry      3    a message, 64 entries (192 bits) indexed by channel value and *E*
check state    10   min1 (2), min2 (2), idx (5, a position 0 to 26), sgn (1)
============== ==== ===================================================================

The sum excludes the channel value. A message with sign 1 and magnitude 0 has
value 0, but its sign bit still enters the check's sign product.

3.2 Formulas
------------

The decoder uses the functions below. All are exact integer operations.

* Saturation: sat7(*x*) = min(7, max(-7, *x*)).
* Channel weight: *w* = (1 - 2 ``ch[1]``) (1 + ``ch[0]``), so +1 or +2 for a
  hard read of 0 and -1 or -2 for a hard read of 1.
* Decision: with *t* = *S* + *w*, *D* = 1 for *t* < 0, *D* = 0 for *t* > 0,
  and *D* = ``ch[1]`` for *t* = 0.
* Message from a check state at position *p* with edge sign *e*: the sign is
  sgn XOR *e*, the magnitude is min2 when *p* = idx and min1 otherwise.
* Extrinsic: *E* = sat7(*S* - *R*\ :sub:`old`).
* Map index: *i* = 16 ``ch`` + (*E* mod 16), the 6-bit value {``ch[1:0]``,
  *E*\ [3:0]}. The message sent is *Q* = map[*i*], at map bits 3 *i* + 2 : 3 *i*.
* New sum: *S*\ :sub:`new` = sat7(*E* + *R*\ :sub:`new`).
* Flip: *D*\ (*S*\ :sub:`new`, ch) XOR *D*\ (*S*, ch).

The running update of a check with message *Q* at position *p* is:

* At *p* = 0: min1 = \|\ *Q*\ \|, min2 = 3, idx = 0, sgn = sign(*Q*).
* At *p* > 0 with \|\ *Q*\ \| < min1: min2 = min1, min1 = \|\ *Q*\ \|,
  idx = *p*.
* At *p* > 0 with min1 <= \|\ *Q*\ \| < min2: min2 = \|\ *Q*\ \|.
* At *p* > 0 in all cases: sgn = sgn XOR sign(*Q*).

The comparisons are strict, so on a tie with min1 the earlier position keeps
idx and the later magnitude becomes min2.

4. Decoding
===========

4.1 Layer and iteration
-----------------------

An iteration runs layers 0 to 7 in order. Each layer has a gather phase and a
scatter phase over its 27 positions. For check *c* and position *p*, with *j*
= order[*l*][*p*], *v* = (*c* - *s*) mod 128 and *n* = 128 *j* + *v*, the
model computes:

.. code-block:: text

   gather, p = 0 .. 26
       R_old = visited[l] ? message(cn_old[l][c], p, esign[l][p][c]) : 0
       E     = sat7(S[n] - R_old)
       Q     = map[16 ch[n] + E mod 16]
       update running[c] with (Q, p)
       gpar[c] ^= D(S[n], ch[n])

   scatter, p = 0 .. 26
       R_new = message(running[c], p, sign(Q))
       S_new = sat7(E + R_new)
       flip  = D(S_new, ch[n]) ^ D(S[n], ch[n])
       S[n]  = S_new
       esign[l][p][c] = sign(Q)

   cn_old[l] = running; visited[l] = true

*E* and *Q* in the scatter phase are recomputed from the same sum, because no
other write to column *j* falls between the two reads.

4.2 Exact syndrome and early stop
---------------------------------

The syndrome of the decisions at the end of each iteration is kept exactly.
The parity par[*l*][*c*] is loaded with gpar[*c*] when layer *l*'s gather ends.
A flip of bit *n* in layer *l*'s scatter then toggles par[*l*] at the bit's
check in layer *l*, and par[*l'*] at its check in each other layer *l'* < *l*
of column *j*. Layers after *l* need no correction, because their gathers read
the new sum. When iteration *i* ends, par holds the syndrome of its decisions
*D*\ :sub:`i`, and its weight *W*\ :sub:`i` counts the checks that
*D*\ :sub:`i` leaves unsatisfied.

A round stops as converged at the first iteration with *W*\ :sub:`i` = 0. A word
whose decisions first form a codeword in iteration 5 therefore stops after five
iterations. The model's test holds par equal to the product of the matrix and
*D*\ :sub:`i` in every iteration.

4.3 Rounds and snapshot
-----------------------

The word is decoded as below. Row *r* of the map SRAM holds round *r*'s map and
control (Kakapo-LDPC interface, section 7).

.. code-block:: text

   S = 0 (by the load); best = 1025; total = 0
   for r = 0 .. 15
       read row r: map, limit, restart, strength, last
       limit = max(1, limit)
       if r > 0
           S[n] = 0 if restart = 0, else (snap[n] ? -strength : +strength)
       visited[0..7] = false
       for it = 1 .. limit
           one iteration; total += 1
           if W = 0: return D(S) converged (r, it, total, 0)
           if W < best: best = W; snap = D(S)
       if last or r = 15: return snap failed (r, limit, total, best)

Round 0 starts from the cleared sums whatever its restart field says. The
snapshot is the earliest decision vector with the lowest weight in the word.
Clearing the visited flags keeps a round from reading check-node state or edge
signs of an earlier round.

A few consequences follow from this order. A failed word reports the round's
limit after a limit of 0 has been taken as 1, so such a round reports one
iteration. A converged iteration returns before the snapshot is compared, which
changes no output. Map entries whose extrinsic nibble is 1000 (-8) can never be
addressed, because extrinsics saturate at -7, and their contents are free.

5. Schedule and pipeline
========================

5.1 Issue order
---------------

A layer issues one half-column a cycle, position by position, half 0 then half
1. The gather phase issues 54 reads and the scatter phase 54 more, starting in
the cycle after the last gather read, so a layer takes 108 issue cycles. The
next layer's gather follows the scatter directly unless a stall is needed
(section 5.5). Below, cycle 0 is a layer's first gather read and *t* is the
cycle in which a half-column's sum read is issued.

Each read of column *j*, half *h*, is rotated by *b* = *s* mod 64. Lane *m* =
(*k* + *b*) mod 64 receives variable 64 *h* + *k*, whose check is 64 *slot* +
*m* with *slot* = (*h* + (*s* >> 6) + carry) mod 2, where carry is 1 when *k*
+ *b* >= 64. Check-node unit *m* holds checks *m* (slot 0) and *m* + 64 (slot
1) and receives one variable for each of them over the two halves.

5.2 Gather pipeline
-------------------

The gather stages are listed below. The check-node update lands six cycles
after the sum read.

===== ====== ==================================================================================
Stage Cycle  Work
===== ====== ==================================================================================
1     *t*    sum read (bank *p* mod 3) and channel read
2     *t*\+1 read data, bank select, decisions for the snapshot, forward shifter levels 1, 2, 4
3     *t*\+2 forward shifter levels 8, 16, 32, edge-sign read (bank *h*), snapshot write
4     *t*\+3 edge sign and old state give *R*\ :sub:`old`, extrinsic *E*, decision *D*\ (*S*, ch)
5     *t*\+4 map lookup *Q*
6     *t*\+5 running update and gather parity, registered at the end of the cycle
===== ====== ==================================================================================

The channel values ride through the forward shifter with the sums, 6 bits a
lane, because both are stored in variable order and the lanes work in check
order. The edge-sign and old-state reads are skipped while the layer is not
yet visited in the round.

5.3 Scatter pipeline
--------------------

The scatter stages are listed below. Stages 1 to 5 repeat the gather's work.

===== ============= ================================================================================
Stage Cycle         Work
===== ============= ================================================================================
1-3   *t* to *t*\+2 as in the gather, with the edge-sign read in cycle *t*\+2
4     *t*\+3        *R*\ :sub:`old` and *E*
5     *t*\+4        *Q*, new edge sign sign(*Q*) registered
6     *t*\+5        *R*\ :sub:`new` from the running state, *S*\ :sub:`new`, flip, edge-sign write
7     *t*\+6        backward shifter levels 1, 2, 4 (rotation by -*b*), new sum and flip, 5 bits a lane
8     *t*\+7        backward shifter levels 8, 16, 32
9     *t*\+8        sum write (bank *p* mod 3), flips in variable order to the syndrome rotators
===== ============= ================================================================================

The last gather read (cycle 53) updates the running state at the end of cycle
58. The first scatter read (cycle 54) uses that state in stage 6, in cycle
59, which is why the scatter starts directly after the gather and not earlier.

5.4 Access distances
--------------------

The sum write comes 8 cycles after its read. A half-column read in cycle *t*
belongs to position *p* = *t* div 2, and the read in cycle *t* + 8 belongs to
position *p* + 4, whose bank differs by one. The write and the read of one
cycle thus always fall in different sum banks. Because 27 is a multiple of 3,
the bank sequence runs on unchanged into the next layer, and the same holds
for the last eight writes of a layer against the first reads of the next.

The edge-sign read is issued in stage 3 so that its data meets stage 4, and the
new sign, formed in stage 5, is written in stage 6, three cycles after its
read. Edge-sign bank *h* alternates each cycle and the distance is odd, so the
write always falls in the other bank from the read of the same cycle.

The check-node state of layer *l* is written and that of layer *l* + 1 read
while layer *l* scatters. The running state is final from cycle 59 and is
needed until cycle 112, the last scatter stage 6. The next layer's old state
must be loaded before cycle 111, its first stage 4. The 20 writes and 20 reads
(10 bit planes for 2 slots) therefore fit in a 54-cycle window, one access a
cycle. Each check-node unit holds three state banks per slot: running, old
(layer *l*) and next old (layer *l* + 1).

5.5 Stalls
----------

A stall delays the next layer's first gather read. It lasts 0 cycles or at
least 4, and a request for 1 to 3 cycles is extended to 4. A stall of 1 to 3
cycles would shift the next layer's reads against the pending writes of the
last scatter positions. For example, with a stall of 2 the write of position
24, half 0 (bank 0, issued in cycle 110) meets the first read of the next
layer (position 0, bank 0) in ``u_ram_sum0``. A stall of 1 also puts a read
and a write in one edge-sign bank.

The layer sequencer stalls the next gather while it would read a column whose
last sum write is still pending. Position *p* of a layer is written until
cycle 63 + 2 *p*, so a column at position *p* of layer *l* and position *p'*
of the next layer conflicts only for *p* - *p'* >= 23, with a worst stall of 8
cycles (*p* = 26, *p'* = 0). The column order rule of section 2 excludes these
pairs, so with the committed table no layer boundary inside an iteration
stalls.

At an iteration boundary the next iteration's first gather read waits until
*W*\ :sub:`i` is known. The last flips of layer 7 leave stage 9 in cycle 115,
the rotators apply them within about two more cycles, and the weight of the
1,024 parities follows. This stall must lie between 4 and 14 cycles, and the
budget takes 14.

5.6 Syndrome hardware
---------------------

Each check-node unit accumulates the gather parity of its two checks in stage
6 and applies the flips of its own layer's scatter. It passes the layer's
parities to the syndrome unit after the last own-layer toggle and before the
next layer's first update. Note that these fall in consecutive cycles (112 and
113 without a stall), so a unit that registers the toggle one stage later must
keep two parity bits per slot.

Flips of other layers arrive in variable order from stage 9. A column has two
other layers, so two 64-lane one-bit rotators turn the flips into
check order for layer *l'* with the shift *s* (*l'*, *j*) and the slot rule of
section 5.1, and toggle par[*l'*] for each *l'* < *l*. The syndrome unit holds
par as 1,024 flops and sums their weight in a pipelined adder tree. It keeps
the best weight of the word and decides, before the next iteration's first
read, whether the round has converged and whether the snapshot must be
written.

5.7 Snapshot, commit and other passes
-------------------------------------

*D*\ :sub:`i` is final only at the end of iteration *i*, and it is the value
that each column shows at its first read in iteration *i* + 1. When
*W*\ :sub:`i` < best, iteration *i* + 1 of the same round writes the snapshot
at each column's first layer (from the package). The decisions are formed from
the variable-order read data in gather stage 2 and written in stage 3
(``u_ram_snp`` address 2 *j* + *h*). All 72 columns have a first layer, so one iteration rewrites the whole
snapshot.

A round that ends at its limit with its last iteration better than best runs a
commit pass before anything else. The pass reads the sums and channel values
of all 144 half-columns, one a cycle, forms the decisions and writes them to
the snapshot two cycles after each read, so it takes 144 cycles plus the
pipeline. The snapshot is thus written before any restart or unload reads it.

The other passes are listed below.

=================== ======================================================= ==========
Pass                Work                                                    Cycles
=================== ======================================================= ==========
load                one beat a cycle, channel word and a zero sum word      144
round start         read the map row, load the four map copies              a few
restart, channel    clear the sums                                          48 to 144
restart, snapshot   read the snapshot, write +-strength into the sums       144
commit              sums and channel values to the snapshot                 144
unload              128 decision beats (sums or snapshot) and the status    129
=================== ======================================================= ==========

A round reads its map row once, at its start. That read has priority over a
ring map write in the same cycle, and the write is performed in the next
cycle.

The unload pass fills a queue of four beats, whose entries have no reset.
The port registers behind it load the queue's head only when the head holds
a beat and the port is free (``dec_ready`` is 1 or ``dec_valid`` is 0).
Otherwise they hold the last beat shown, so an entry that was never written
cannot reach ``dec_data`` or ``dec_last``, and the 64 data outputs switch
only when a beat is shown. Release 1.0 loaded the head whenever the port was
free, which put unknown values on ``dec_last`` for four cycles after each
reset in four-state simulation (run R19).

6. Memories
===========

6.1 SRAMs
---------

Each SRAM is a single-port ASAP7 fakeram behind a wrapper with separate read
and write ports. Read data is valid in the cycle after the read only, so it is
registered or used at once. A wrapper assertion fires when a read and a write
reach one macro in the same cycle. Memory contents after power-up are not
read before they are written.

The SRAMs, their addressing and their word layouts are listed below.

========== ================ ================ ========= =========================== =========================================
SRAM       Macro            Instance         Words     Address                     Word
========== ================ ================ ========= =========================== =========================================
channel    fakeram_256x128  u_ram_ch         144       2 *j* + *h*                 [2k+1:2k] = ch of variable 64 *h* + *k*
sums       fakeram7_64x256  u_ram_sum0..2    48 each   2 (*j* div 3) + *h*, in     [4k+3:4k] = *S* of variable 64 *h* + *k*
                                                       bank *j* mod 3
CN state   fakeram_256x64   u_ram_cns        160       20 *l* + 2 *bit* + *slot*   bit *m* = state bit of check 64 *slot* + *m*
edge signs fakeram_256x64   u_ram_esa (h=0)  216 each  27 *l* + *p*                bit *m* = edge sign at lane *m*
                            u_ram_esb (h=1) 
map        fakeram7_64x256  u_ram_map        16 read   round *r*                   control and map of round *r*
snapshot   fakeram_256x64   u_ram_snp        144       2 *j* + *h*                 bit *k* = *D* of variable 64 *h* + *k*
========== ================ ================ ========= =========================== =========================================

The CN state bit numbering is {sgn, idx[4:0], min2[1:0], min1[1:0]}, bit 0
being min1[0] and bit 9 sgn.

6.2 Sharing a cycle
-------------------

Each macro takes one access a cycle. The accesses that can occur and the
reason they do not meet are listed below.

========== ======================================================== ================================================
SRAM       Accesses                                                 Why one a cycle
========== ======================================================== ================================================
channel    load write, stage-1 read, commit and unload reads        load, decode, commit and unload do not overlap
sums       load write, stage-1 read, stage-9 write, restart write,  the read and write of one decode cycle are in
           commit and unload reads                                  different banks (section 5.4)
edge signs stage-3 read, stage-6 write                              odd distance, so the other bank
CN state   20 writes and 20 reads in each scatter phase             issued one a cycle by ``cn_store``
map        round-start read, ring write                             the read has priority, the write waits a cycle
snapshot   stage-3 write, commit write, restart and unload reads    one write a cycle, reads only in other passes
========== ======================================================== ================================================

A word is loaded, decoded and returned in turn, because the unload reads the
channel SRAM and sums that the next load overwrites.

7. Clocks, resets and modes
===========================

7.1 Clocks and modes
--------------------

The block has two clocks and two modes.

============ ========================= ============ ========
Clock        ``func``                  ``shift``    Pins
============ ========================= ============ ========
``clk_core`` 1.111 ns (900 MHz)        10 ns        west
``clk_ring`` 10 ns, asynchronous       10 ns        west
============ ========================= ============ ========

The core clock is a quarter of the 3,600 MT/s NAND bus rate. In ``shift``
``scan_en`` is 1 and both clocks run at 100 MHz.

Clock gates (``ICGx1_ASAP7_75t_SL``) stand near the root of each tree. They
stop the lanes, check-node units, shifters, map registers, CN state transfer,
output path and map staging while their unit is idle. The control state
machines, port handshake registers, synchronizers and ring input and output
registers run free. ``scan_en`` drives the test enable of the gates.

7.2 Resets
----------

Each domain has an active-low reset pin and a two-flop reset synchronizer,
because the ASAP7 scan flops have no asynchronous reset. All other flops reset
synchronously from it, and the synchronized reset forces every clock gate of
its domain open so that gated flops are reset too. With ``test_mode`` at 1 the
synchronizer is bypassed.

A core reset clears the decoder, the core registers and the core ends of the
crossings. A ring reset clears the ring node and the ring ends. Neither clears
an SRAM, and the core's read-data register is not reset (section 7.3). With
both asserted, both domains are cleared. The outcomes at the ports are given
in the Kakapo-LDPC interface, section 8.

7.3 Crossings
-------------

The ring reaches the core through two toggle request and acknowledge
handshakes with two-flop synchronizers. Register writes and reads share one
crossing and staging register, and map writes have their own. The source
domain holds the data until the transfer is acknowledged. A map word takes
at least 34 ring cycles to arrive, far longer than one handshake, so one
staging register is enough.

Each domain exports a reset status flop. It is set in the first cycle of the
domain's synchronized reset, one cycle before the domain's toggles are
cleared, and it is cleared one cycle after the reset ends. Each side
synchronizes the other's status. While an end sees its own reset or the peer's
status, it clears its toggle to 0, abandons its transfer (recording it in a
sticky bit) and starts nothing. Transfers start only when both are clear.
Because the status moves ahead of the toggles, a peer cannot see a
cleared toggle as a new request, and both ends leave reset with equal toggles
whatever the phase of the release.

The core's register read-data register is loaded only when a read is served and
is not reset. A core reset that arrives while the ring node is capturing a
completed read cannot change the captured value.

After a ring reset the ring node discards incoming bytes and holds
``ring_out_valid`` at 0 until its parser has seen a cycle with
``ring_in_valid`` at 0. A copy reset in the middle of a packet thus drops the
rest of that packet, and the next copy sees idle cycles rather than payload
that it would take as a header.

7.4 Minimum reset lengths
-------------------------

A reset must last until the other domain has seen its status and the cleared
toggles of the other domain have passed back through the synchronizers, so that
no stale toggle difference remains at release. A two-flop synchronizer takes up
to one period to sample an asynchronous change and one more to pass it on.

The ``rst_ring_n`` length is made up as follows.

============================================================ ===================
Step                                                         Time
============================================================ ===================
ring reset synchronizer samples the pin                      1 ring period
core sees the ring status (2 flops) and clears its toggles   4 core cycles, under 1 ring period
cleared core toggles pass the ring's 2-flop synchronizers     2 ring periods
total                                                        4 ring periods, 40 ns
============================================================ ===================

The ``rst_core_n`` length is made up as follows. The crossing delay
between the domains is bounded at 1.0 ns (section 10), and a synchronizer is
allowed three of its own periods in the worst phase.

============================================================ ===================
Step                                                         Time
============================================================ ===================
core reset synchronizer samples the pin, one cycle lost      1 core cycle
core status crosses to the ring and passes its 2 flops       1.0 ns + 3 ring periods
ring clears its request, one cycle after seeing the status   1 ring period
cleared request crosses back and passes the core's 2 flops   1.0 ns + 3 core cycles
needed                                                       4 ring periods + 4 core cycles + 2.0 ns, 46.4 ns
stated minimum                                               5 ring periods, 50 ns
============================================================ ===================

Both clocks must run during a reset. The lengths hold for each reset alone and
for both together.

8. Scan
=======

The block has 16 scan chains. Chains 0 to 14 hold the core flops, balanced to
within one flop, and chain 15 holds the ring flops, so no chain crosses a
clock. ``scan_in`` pins sit on the south edge and ``scan_out`` pins on the
north edge at the same x offsets. Each chain ends in a negative-level lockup
latch, so ``scan_out`` changes on the falling edge, and an AND gate with
``scan_en``, so ``scan_out`` is 0 outside shift: the last flop of a chain may
hold data that no reset clears, and no output of the block is unknown after
reset. ``ring_out_*`` is launched the same way as ``scan_out``. In the stack each hop from one copy to the next thus has half a
period of hold margin whatever the clock skew between the copies. The flops
are swapped for scan flops after the floorplan and stitched by location after
the first global placement.

9. Floorplan
============

9.1 Outline
-----------

The outline is a rectangle twice as tall as it is wide, sized for 47%
utilization, taken as standard-cell plus macro area over the core area. The
nine macros take 10,438 um\ :sup:`2` (section 11.4). The planning estimate of
50,000 cells at a mean of 0.16 um\ :sup:`2` (a quarter of them scan flops of
0.36 um\ :sup:`2`) gives about 8,000 um\ :sup:`2` of cells. Then

    *W* x 2 *W* = (8,000 + 10,438) / 0.47 = 39,230 um\ :sup:`2`, so *W* = 140 um.

The outline is therefore about 140 x 280 um at planning. At RTL freeze it was
fixed from the synthesized netlist of the frozen RTL (run R09): 63,090 cells
of 9,088 um\ :sup:`2` and the macros need a core of 41,545 um\ :sup:`2` at 47%.
With a margin of 1.08 um between die and core on every side,

    (*W* - 2.16) x (2 *W* - 2.16) = 41,545 um\ :sup:`2`, so *W* = 145.75 um,

which is rounded up to the 2.16 um macro grid. The frozen outline is
146.88 x 293.76 um (43,147.5 um\ :sup:`2`, core 42,200.4 um\ :sup:`2`). The
floorplan script sets it as fixed dimensions and the floorplan check fails on
any other outline, so a later synthesis no longer sizes the die. Utilization
is a reported figure of each run (46.3% at floorplan in R09).

9.2 Macros and pins
-------------------

The macros stand in two columns along the east and west edges, abutted within
a column, with a 2 um standard-cell keep-out around each column. The ASAP7
fakeram pins lie on the macro's west side in orientation ``R0``. The east
column stacks from the core's south edge. The west column is split into a
group that stacks from the south edge and one that stacks from the north
edge, as listed below (run R15).

====== ==================================== =========== ============ =========
Column Macros, from the core edge inward    y span      Orientation  Pins face
====== ==================================== =========== ============ =========
east   u_ram_sum0, u_ram_sum1, u_ram_sum2,  2 to 229 um R0 (N)       west
       u_ram_ch (south)
west   u_ram_map, u_ram_esa (south)         2 to 92 um  MY (FN)      east
west   u_ram_snp, u_ram_cns, u_ram_esb      164 to 293  MY (FN)      east
       (north)
====== ==================================== =========== ============ =========

The east column holds the variable-order memories that are read in each
decode cycle. The three sum banks share their read and write buses bit for
bit, so they abut. With the east column split at mid-height as well, about
350 of those nets crossed the gap, and global routing ended with 44 tracks
of overflow in a belt west of the column (run R09). Abutted, it ends with 9
(run R15). The west column holds the check-order
memories, the snapshot and the map. Its split leaves a free section of 72 um
at mid-height for the channel and control pins, and the decoded pins use the
63 um north of the east column. The snapshot (at most
one word a cycle) and the map (one read a round) carry little traffic, so
their buses, like the channel input bus, may cross the die with a register
at each end. The two shifters and the bank select sit between the east
column and the slice array. The slice array, lane *m* beside check-node unit
*m*, fills the middle along the height, with the map copies among their lane
groups.

The pins use the edge sections that the columns leave free, as listed below
(pin centres of the committed pin order).

====== =============================================================== ==========================
Edge   Pins                                                            Section
====== =============================================================== ==========================
west   ``ch_*`` (130), then clocks, resets, ``test_mode``, ``scan_en`` west gap, 93 to 150 um
east   ``dec_*`` (67)                                                  north of the column, 235 to
                                                                       286 um
south  ``ring_in_*``, ``scan_in`` (25)                                 between the columns, x 41
                                                                       to 106 um
north  ``ring_out_*``, ``scan_out`` (25)                               same x offsets as the south
====== =============================================================== ==========================

The clock pins sit near mid-height of the west edge, with the root clock gates
beside them. The input registers sit at the west pins, the output registers and
decision logic at the east pins, and the ring node along the south and north
edges. Signals route on M1 to M6. Each placement is made by a script that
finds its objects by query.

9.3 Power grid and IR drop
--------------------------

The block grid uses M1 and M2 rails, vertical M5 and horizontal M6 straps, with
M5 over each macro joining its M4 power pins, and vertical M7 straps. The
chip's M8 and M9 straps lie above. The static IR-drop limit of 3% per rail is
split as 1% in the block and 2% in the stack's M8 and M9.

The chip's M8 straps are assumed horizontal, one VDD and one VSS strap every
40 um, aligned to the block outline, which gives eight VDD and seven VSS
straps over the 293.76 um height. The
block's IR run is fed only at the M7 points under those straps, so its 1%
includes the lateral drop in the block's M7 and M5. The stack's run feeds its M9 at
assumed bump points. The macros are taken at 3 mW each for the 256x128 and
64x256 macros and 2 mW each for the 256x64 macros, 23 mW in all, as
estimates.

The stack puts those M8 straps (1.6 um, VDD 10 um and VSS 30 um into every
40 um of each copy) on each copy's M7 pins, and vertical M9 pairs (1.6 um
straps, 2.0 um apart) over the whole column at a pitch of 19.656 um, an
eighth of the width between the strips' centres, from the south edge to the
north edge. The bumps are assumed every 40 um along each M9 strap, each a
16 um pad. The stack's share of the drop runs from the bumps to the copies'
M7 pins, where the block's own run is fed, so the two shares add up. At
three M9 pairs over each copy and straps that stopped at the last M8 strap,
that share came to 3.4% (VDD) and 6.6% (VSS) with each copy's power drawn
evenly over its M7 pins; the pitch and the full-length straps brought it
to 1.1% and 1.0% (run R10), and 1.05% and 1.01% with the port buffers in
(run R16), both estimates.

9.4 Spare cells
---------------

From release 1.1 the block carries 15 groups of spare cells, so that a later
logic fix can be made in the metal layers alone. Each group holds the 13
cells below, all LVT. One TIELOx1 of the group holds every input low, the
clock of the spare flop included, and every output is left open. The kit has
no 2:1 multiplexer, so the AO22x1 serves as one with an inverter of the same
group on its select.

======= ========================= ===== ==========================================
Role    Cell                      Count Use
======= ========================= ===== ==========================================
inv     INVx1, INVx2              2     inversion, buffering, multiplexer select
nand2   NAND2x1                   2     two-input logic
nor2    NOR2x1                    2     two-input logic
aoi21   AOI21x1                   1     three-input and-or-invert
oai21   OAI21x1                   1     three-input or-and-invert
aoi22   AOI22x1                   1     four-input and-or-invert
oai22   OAI22x1                   1     four-input or-and-invert
mux     AO22x1                    1     2:1 multiplexer with an inverter
flop    SDFHx1                    1     scan flop, as the block's own
tie     TIELOx1                   1     holds the 32 inputs low
======= ========================= ===== ==========================================

The groups stand on a grid of 3 by 5 tiles of 48.2 x 58.3 um over the
standard-cell area (the core less the SRAM columns, their pin channels and
halos, 29,205 um\ :sup:`2`), each at the point of its tile's share of the
area nearest the tile's centre. Every point of the area then lies within
38.0 um of a group's centre, against a reach of 40 um. The group centres are
listed below, from the south-west. A point that fell on an SRAM moved to the
nearest edge of the cell area.

======= ========== ========== ======= ========== ==========
Group   x (um)     y (um)     Group   x (um)     y (um)
======= ========== ========== ======= ========== ==========
g00     39.37      30.24      g08     121.68     146.88
g01     73.44      30.24      g09     25.20      205.20
g02     107.51     30.24      g10     73.44      205.20
g03     25.20      88.56      g11     121.68     205.20
g04     73.44      88.56      g12     25.20      263.52
g05     107.51     88.56      g13     73.44      263.52
g06     25.20      146.88     g14     121.68     263.52
g07     73.44      146.88
======= ========== ========== ======= ========== ==========

The cells are named ``spare_gNN_ROLE`` (for example ``spare_g07_nand2_1``),
the tie cell ``spare_gNN_tie`` and its net ``spare_gNN_low``. The layout
flow writes their placed origins to ``spares.csv`` in the block's build
folder.

10. Timing budgets
==================

10.1 Constraints
----------------

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on
cells and nets and 10% on the SRAMs. The SRAMs have only a typical view, so
figures that rest on them are estimates. The clock uncertainties are 35 ps
(setup, ``clk_core``), 300 ps (setup, ``clk_ring``) and 8 ps (hold). Port
budgets count from the mean clock arrival at the registers. Crossings and
asynchronous inputs are bounded at 1.0 ns.

10.2 Port budgets
-----------------

The external delays and the internal time they leave are listed below.

============================== ======== ========== ===========================================
Ports                          Period   External   Internal (period - external - uncertainty)
============================== ======== ========== ===========================================
``ch_data``, ``ch_valid`` in   1.111 ns 500 ps     576 ps, pin to first flop
``ch_ready`` out               1.111 ns 500 ps     576 ps, flop to pin
``dec_*`` out                  1.111 ns 555 ps     521 ps, flop to pin
``dec_ready`` in               1.111 ns 555 ps     521 ps, pin to first flop
``ring_in_*`` in               10 ns    4.0 ns     5.7 ns, pin to first flop
``ring_out_*`` out             10 ns    4.0 ns     0.7 ns from the falling edge (5.0 ns) to pin
all ports in ``shift``         10 ns    4.0 ns     5.7 ns, or 0.7 ns after a falling-edge launch
============================== ======== ========== ===========================================

Every output leaves a flop or a lockup latch (the scan outputs through an
AND gate with ``scan_en``), and every channel, decoded-output and ring input
but two goes straight to a flop, so those budgets cover one register and a
wire. ``dec_ready`` also reaches the load enable of the 65 port registers of
``dec_data`` and ``dec_last`` and the input select of ``dec_valid`` and
``ch_ready`` through logic, and ``ch_valid`` the input select of
``ch_ready``, because a transfer changes those outputs in the next cycle
(Kakapo-LDPC interface, sections 3.2 and 4). The budgets of these two
inputs cover that logic as well.

In the stack a ring byte from the copy below arrives about 5.2 ns after the
rising edge (falling-edge launch plus the latch and a short wire, an estimate),
later than the 4.0 ns that the block's input budget assumes. Because
``ring_in_*`` goes straight to a flop, the hop still has about 4.4 ns of setup
slack, and the stack's timing run checks it with the real arrival.

10.3 Gather stage
-----------------

A core stage has 1,076 ps after uncertainty. The worst gather stage is
estimated at about 880 ps at SS. Stage 2 starts with the SRAM's 218 ps
clock-to-output (typical view, 240 ps with the 10% derate, an estimate), which
leaves about 836 ps for the bank select, three shifter levels and the wire
from the east column. The map lookup (stage 5) receives its 192 map bits from
the copy of its lane group, one copy for each 16 lanes, to keep that broadcast
short.

10.4 Clock tree
---------------

Insertion delay must stay at or below 350 ps and skew at or below 80 ps on
``clk_core``. The ring clock is held to the same limits so that the stack's
balancing holds for both. The farthest sinks lie about 275 um from the clock
pin at mid-height of the west edge. An LVT tree with a root gate was estimated
at 345 to 370 ps, which leaves no margin. The clock buffers and root gates are
therefore SLVT (about 600 cells, 1.2% of the cells, against the 32% SLVT
limit), and the clock nets are routed on M5 and M6. That tree is estimated at
about 280 ps including the root gate. SLVT leakage counts against the idle
power limit of 15% of full-load standard-cell power.

11. Sizes and margins
=====================

11.1 Iteration
--------------

The iteration budget is made up as follows.

===================================================================== ======
Item                                                                  Cycles
===================================================================== ======
layer without stall, 2 x 54 issue cycles                              108
layer with the worst scoreboard stall of 8 cycles                     116
allowance for pipeline fill and drain                                 12
iteration-boundary stall for the weight                               14
iteration, worst case, 8 x 116 + 12 + 14                              954
limit                                                                 960
===================================================================== ======

The margin is 6 cycles. With the committed order no layer boundary inside an
iteration stalls, so an iteration takes 8 x 108 + 14 = 878 cycles. The
testbench's ``test=workload`` run measures 878 cycles an iteration and 4,675
cycles for the word that converges in five iterations (run R04 of the run
table, commit 057225e).

11.2 Word
---------

The word budget for a word that converges in five iterations, from its first
channel beat accepted to its status beat accepted, is made up as follows.

===================================================================== ======
Item                                                                  Cycles
===================================================================== ======
load, 144 beats                                                       144
five iterations, 5 x 954                                              4,770
unload, 129 beats                                                     129
control allowance (round start, hand-over, status)                    20
total                                                                 5,063
limit                                                                 5,199
===================================================================== ======

The margin is 136 cycles, or about 2.6%.

11.3 Lanes
----------

``LANES`` sets the size. At 32 lanes each circulant takes four cycles a phase,
a layer 216 cycles and an iteration about 1,760, which misses the 960-cycle
limit. At 128 lanes an iteration takes about 470 cycles, but each data word
doubles in width, each sum bank needs two macros, and the lane and check-node
logic doubles. 64 lanes meet the limit with the smallest logic and memory, and
the first synthesis confirms the choice.

11.4 Memories
-------------

The capacities used and the macro sizes are listed below. The sizes come from
the macros' LEF views.

=============== ===== ============== ========== ================ ==========
Macro           Count Words used     Word bits  Size (um)        Area (um2)
=============== ===== ============== ========== ================ ==========
fakeram7_64x256 4     48 (sums), 16  256        33.25 x 46.80    6,224.4
fakeram_256x128 1     144            128        16.72 x 84.00    1,404.5
fakeram_256x64  4     160, 216, 144  64         16.72 x 42.00    2,809.0
total           9                                                10,437.8
=============== ===== ============== ========== ================ ==========

The sums need 72 / 3 x 2 = 48 words of 64 x 4 bits in each bank. The channel
SRAM and the snapshot need 72 x 2 = 144 words. The CN state needs 8 layers x 20
bit planes = 160 words, and each edge-sign bank 8 x 27 = 216 words. The map
SRAM holds 64 rows, of which rounds read at most 16.

The east column is 3 x 46.8 + 84.0 = 224.4 um tall and the west column 3 x
42.0 + 42.0 + 46.8 = 214.8 um, so both fit the planned 280 um height and the
frozen 293.76 um. The widest macro
is 33.25 um, which leaves about 70 um between the keep-outs for the slice
array and shifters.

11.5 Cells
----------

The planning estimate at 64 lanes is 50,000 cells: lanes 19,000, check-node
units 13,000, shifters 6,000, syndrome 5,000 and the rest 7,000. The block's
cell limit is 100,000. The first synthesis gave 63,416 cells (run R01), and
the block with the later RTL fixes synthesizes to about 60,000 and places,
with the clock tree and repair buffers, at about 73,000 (run R03). The check-
node units (about 25,000 cells in a trial mapping) and the syndrome (13,000)
came out larger than planned, because each unit keeps three banks of state
for two slots and the syndrome keeps 1,024 parities with their correction
logic. The count stays under the limit, so 64 lanes stand.

12. Stack
=========

The levels are listed below.

================ ================================================== ===========
Level            Contents                                           Cell limit
================ ================================================== ===========
``kakapo``       the block, flat, with its nine SRAMs               100,000
``kakapo_stack`` eight ``kakapo`` copies in one column              100
================ ================================================== ===========

The stack's die is the column of copies plus a strip of 10.368 um on the
west and east and a margin of 2.16 um on the south and north. The west strip
carries the spines of the shared nets (clocks, resets, ``test_mode``,
``scan_en``) to each copy's pins. Every other port reaches one copy pin, and
each has a buffer of its own (BUFx4f) in the row of that pin, beside the
copy's edge: the channel ports in the west strip, the decoded ports in the
east strip, and the ring and scan ports in rows of the south and north
margins. A port thus sees one buffer input, and only the short wire from the
buffer hangs on the copy pin. The 1,626 port buffers are added by placement
and are not counted against the stack's cell limit, which holds the
synthesized cells with buffers and ties aside. The ring and scan chains run
north from ``u_dec0`` to ``u_dec7`` by abutment.

The stack's port budgets are the block's less the stack's port stage, the
buffer and wires between a port and its copy pin. At SS with the late derate
the stage takes at most 73.5 ps on an input (``ch7_data[63]``) and 40.0 ps
on an output (``dec0_data[8]``) in run R15 (``make stack-port-stage``), so the
constraints reserve 80 ps on every input and 50 ps on every output. This
gives 420 ps for ``chK_data`` and ``chK_valid``, 450 ps for ``chK_ready``,
475 ps for ``decK_ready`` and 505 ps for the decoded outputs. The ring ports
and chain 15 get 3.92 ns in and 3.95 ns out, and in ``func`` the other scan
ports 420 ps in and 200 ps out. In ``shift`` every port keeps 4.0 ns. The stack is
timed with the block's Liberty views, so its run is the timing check of
eight stacked copies.

As in the block, the budgets count from the mean clock arrival at the
registers, here those of the copy that a port serves (``u_dec0`` for the
ring, ``scan_in`` and the shared inputs, ``u_dec7`` for ``ring_out_*`` and
``scan_out``). The stack has no register of its own, and a copy's registers
sit behind its Liberty view, so the constraints count from the copy's clock
pin and add the block's mean arrival behind it, which the block's layout
run writes beside its views for each corner (196.4 ps for ``clk_core`` and
164.2 ps for ``clk_ring`` at SS in run R15). The spine's derates (5% each
way on about 400 ps at SS) put the pin's early arrival about 40 ps before
its late one, and an external register sees both, so the hold side of each
budget carries 40 ps more: an input stays stable for the block's mean
arrival plus 40 ps after the clock reaches the copy's pin.

=================== ========================================== ==============================
Port                Setup side, from the copy's clock pin      Hold side, from the copy's pin
=================== ========================================== ==============================
``chK_data``,       input, 420 ps + mean arrival               mean arrival + 40 ps
``chK_valid``
``chK_ready``       output, 450 ps - mean arrival              40 ps - mean arrival
``decK_ready``      input, 475 ps + mean arrival               mean arrival + 40 ps
``decK_*`` out      output, 505 ps - mean arrival              40 ps - mean arrival
ring, chain 15      3.92 ns in, 3.95 ns out, from the mean     as above
                    arrival
``scan_*`` 0 to 14  420 ps in, 200 ps out (``func``)           as above
all in ``shift``    4.0 ns                                     as above
=================== ========================================== ==============================

The views carry the block's timing as OpenSTA writes it: setup and hold
arcs with the block's 5% derates, clock-to-output arcs without them. A
level above derates cell delays and not timing checks, so its own 5% cell
derate puts the clock-to-output arcs at the block's figures and leaves the
checks as they are. The views are written with ``scan_en`` free, so that
they hold the scan arcs of ``shift`` as well, and with ``test_mode`` at 0,
whose reset bypass would otherwise give the reset pins arcs that no
functional path has.

The stack's testbench reaches every copy by hop count and by broadcast. It
reads each copy's ``ID`` and ``RING_STATUS``, loads the maps by a broadcast
MAP_WRITE, and sets ``CTRL.ENABLE`` copy by copy and then in a pattern, which
each copy's ``chK_ready`` and register reads must show. Its workload run
(``test=workload``) decodes word *K* of the workload case on ``u_decK``, all
eight at once, and then a second word on ``u_dec0`` and ``u_dec7``. Each copy
pauses its channel and decoded ports in a pattern of its own, so a port joined
to the wrong copy loses or repeats beats. Its ring run (``test=ring``) checks
the latency and hop count of packets that pass the whole stack, reads and
writes every copy while its core is held in reset, and resets each clock
domain alone. Its diversity run (``test=diversity``) decodes four
words of the diversity case on every copy in four passes: a channel restart,
a snapshot restart, a failed word returned from the snapshot, and a word
that converges late in round 0 or in round 1. The scan path through the copies is not simulated,
because the block's RTL drives ``scan_out`` to 0 until the chains are
stitched in layout.

13. Verification
================

The reference model (Python) is bit-exact to section 4. It generates the code
table, encodes codewords, and writes the test vectors to ``tests/cases/``,
which the testbench reads. Its tests hold the corrected parities equal to
the syndrome of *D*\ :sub:`i` in every iteration and check the snapshot choice
on words whose parities at the gathers and exact weight disagree.

The testbench's workload run (``test=workload``) decodes a stream of words,
one of which first forms a codeword in iteration 5. It prints
``FIGURE iteration_cycles N``, the longest iteration, and
``FIGURE word5_cycles N``, from that word's first channel beat accepted to its
status beat accepted. The other runs cover diversity rounds and snapshot
restarts, the ring and map loads, back-pressure, each reset alone and both
together, two chained copies, and idle.

14. Speed grade 1200
====================

14.1 Purpose
------------

The speed grade 1200 serves a controller whose next NAND interface runs at
4,800 MT/s. The core clock stays a quarter of the bus rate, so ``clk_core``
runs at 1,200 MHz (833 ps). The controller keeps the same column of eight
copies, and the grade takes the slot of release 1.1 unchanged, with the same
outline (146.88 x 293.76 um), abstract (pins, M7 supply straps and
obstructions), pin order, SRAMs and throughput in cycles. It is built with
``make GRADE=1200`` and the targets of the 900 MHz grade, which stays the
default. Whatever this section does not name is as in the 900 MHz grade.

14.2 Clock and budgets
----------------------

The figures that differ are listed below against the 900 MHz grade. Every
core port keeps its share of the period, 45% on the channel and 50% on the
decoded output, and the internal time is the period less the external delay
and the 35 ps setup uncertainty.

=============================================== ============== ==================
Item                                            900 MHz grade  1200 grade
=============================================== ============== ==================
``clk_core`` period in ``func``                 1.111 ns       833 ps
``ch_data``, ``ch_valid`` in, ``ch_ready`` out  500 ps         375 ps
internal time, channel ports                    576 ps         423 ps
``dec_*`` out, ``dec_ready`` in                 555 ps         416 ps
internal time, decoded ports                    521 ps         382 ps
``scan_in[0:14]`` in ``func``                   500 ps         375 ps
``scan_out[0:14]`` out ``func``                 250 ps         187 ps
crossings and asynchronous inputs               1.0 ns         833 ps
core stage after setup uncertainty              1,076 ps       798 ps
SRAM power taken, 64x256, 256x128 and 256x64    3, 3 and 2 mW  4.0, 4.0 and
                                                               2.67 mW
SRAM power taken, nine macros                   23 mW          30.7 mW
=============================================== ============== ==================

The core scan outputs leave a lockup latch that opens at the falling edge,
so their budget stays under half the period, at the 900 MHz grade's share
of 22.5%. The crossings and the reset inputs are bounded by one core
period. The SRAM power figures are scaled with the clock and stay
estimates (section 9.3). Dynamic power rises by about a third with the
clock, and the grade's power, IR and slack figures are to be stated with
its run record.

The planning estimate of section 10.3 (about 880 ps for the worst gather
stage) was made for the 900 MHz grade's synthesis and does not fit in
798 ps. The grade is synthesized and laid out against 833 ps, and its core
margin is the one that its sign-off timing reports.

The minimum reset lengths of section 7.4 stand. With the core period and
the crossing bound at 833 ps, the core reset needs 4 ring periods, 4 core
cycles and 2 x 833 ps, which is 45.0 ns, under the stated 50 ns.

14.3 What stays the same
------------------------

The grade keeps the items below from the 900 MHz grade.

* At most 6 cycles from a sum read to its check-node update, with the
  running-minimum update in one cycle (section 5.2).
* At most 960 cycles an iteration and 5,199 cycles for a word that converges
  in five iterations (section 11). The grade's RTL differs only in the
  clock gates of section 14.6, and the testbench reads the same 878 and
  4,675 cycles on it (R22, and R29 with the gates).
* Setup at SS (0.63 V, 100 C) with 5% OCV, hold at SS and FF, and clock
  uncertainties of 35 ps (core setup), 300 ps (ring setup) and 8 ps (hold).
* ``clk_ring`` and scan shift at 100 MHz, the port registers of section
  10.2, with ``dec_ready`` and ``ch_valid`` reaching them through logic,
  full scan and clock gating.
* Core clock insertion at most 350 ps and skew at most 80 ps (section 10.4).
* SLVT at most 32% of cells, and idle standard-cell power at most 15% of
  full load.
* IR-drop shares of 1% in the block and 2% in the stack, signals on M1 to
  M6 and the block grid up to M7.
* At most 100,000 cells.

14.4 RTL and layout
-------------------

The grade's RTL is release 1.1's with the clock gates of section 14.6,
which are made in the grade's own copies of ``kakapo.sv``, ``cn_unit.sv``
and ``syndrome.sv`` and its ``leaf_gate.sv`` (``rtl/kakapo_1200/``). Its
design file lists those in place of the shared files. An RTL change made
for the grade alone must go into a file of the grade, so that the
elaborated RTL of the 900 MHz grade stays the one that its frozen layout is
proven against.

The grade is laid out in full by the flow from its own synthesis, not by
the ECO that made release 1.1. Its settings in ``flow/kakapo_1200/`` take
the 900 MHz grade's floorplan, SRAM places and routing settings, name the
grade's constraints, and have a clock script of their own (section 14.7).
The 900 MHz grade's flow files stay as they are, so that its base still
rebuilds release 1.0's layout. The spare groups of
release 1.1 (15 groups of 13 cells, section 9.4) are placed by the flow at
the end of detailed placement, so that every point of the standard-cell
area lies within about 40 um of a group. The grade has no earlier layout,
so its sign-off has no frozen check. It holds the grade's abstract and pin
order equal byte for byte to release 1.1's instead.

The M7 straps are the abstract's supply pins, on which the stack's M8
straps land, so they stay release 1.1's. Any change to the grid for the
grade's higher power is made below M7 (Kakapo-LDPC design review, section
1, G-3).

14.5 Stack
----------

The grade's stack is the same column of eight, built from the grade's
views. Its port budgets are the grade's block budgets less the port stage
of section 12 (80 ps on inputs, 50 ps on outputs), which gives 295 ps for
``chK_data`` and ``chK_valid``, 325 ps for ``chK_ready``, 336 ps for
``decK_ready`` and 366 ps for the decoded outputs. In ``func`` the core scan
inputs get 295 ps and the core scan outputs 137 ps. The ring ports, chain
15 and every port in ``shift`` keep the budgets of section 12.

In ``func`` the copy-to-copy hops of chains 0 to 14 are checked for setup
one period later than the other paths, through the ``scan_out[0:14]`` pins
of ``u_dec0`` to ``u_dec6``, and their hold check stays at its own edge.
The AND gate at the end of each chain holds ``scan_out`` at 0 while
``scan_en`` is 0, so these hops carry no data in that mode. The block's
testbench asserts in its port protocol check that ``scan_out[14:0]`` is 0
while ``scan_en`` is 0, on the RTL and on the netlist, and that assertion
stands behind the multicycle path. ``shift`` times the hops in full.

The exception is needed because the hops are launched by the lockup latch
at the falling edge. At 1.111 ns the worst hop (``u_dec3/scan_out[7]`` to
``u_dec4/scan_in[7]``) kept +117 ps of setup (R22). At 833 ps half a period
is 139 ps shorter, and on the grade's first stack the worst hop
(``u_dec3/scan_out[13]`` to ``u_dec4/scan_in[13]``) missed by 5.7 ps without
the exception (R24). Case analysis on ``scan_en`` cannot remove it, because
it does not reach through the copies' timing views, which keep the arcs of
both modes (section 12). A false path would leave ``clk_core`` with no timed
path inside the stack, which the sign-off counts as a blanket exception.

14.6 Register-group clock gates
-------------------------------

Release 1.2's grade drew 33.6 mW of standard-cell power on the workload at
TT, and its clock network took 16.0 mW of it: the four root gates of the
decoding units pass three core cycles in four, and nearly every register
behind them is clocked in each of those cycles, whether or not it loads
(run R28). The grade therefore gates the register groups below that hold
their value in most cycles, each with a gate of its own beside it.

=================================== ========== ====== ===================================
Group                               Registers  Gates  Enable, besides the core reset
=================================== ========== ====== ===================================
old planes of a lane, one bank      20         128    ``load_shift`` and ``load_bank``
                                                      equal to the bank
running state and gather parity of  11         128    ``update6_q`` of the slot
a lane, one slot
syndrome row of one layer           128        8      the layer's scatter end, or a
                                                      correction that names the layer
=================================== ========== ====== ===================================

Each gate is an ``ICGx4_ASAP7_75t_SL`` below its unit's root gate
(``u_cg_cnu`` or ``u_cg_synd``). Its test enable is ``scan_en``, and its
enable is ORed with the synchronized core reset, which forces every gate
open as it does the root gates. A gate passes the edge of the same cycle
in which the load enable that it replaces was true, so no stage is added
and the layer loop keeps its cycles (878 an iteration and 4,675 for a word
of five iterations in the testbench).

The registers have no load enable beside their gate, so the gate alone
holds them: the old planes shift, the running state takes the update, and
a syndrome row takes the new layer parity unless a correction reaches it.
A gate open in a wrong cycle therefore changes the state, and the
testbench can see it.

The target on the workload at TT is a standard-cell power of at most
30.2 mW, 10% under release 1.2's 33.6 mW, which ``check-idle-power``
holds, with idle power at most 15% of the new full load as before.

14.7 Clock tree and clock transition
------------------------------------

An ``ICGx4`` drives 20 registers (about 14 fF) with a 40 ps transition at
SS, where an ``ICGx1`` would give about 140 ps. The tree ends at the clock
pin of every gate of 24 registers or fewer and counts the time behind it,
so no buffer follows those gates, and a tree is built below each syndrome
row gate. The gate stage adds about 45 ps at SS to its registers' clock,
which the tree balances against the ungated registers. Each tree's root
buffer stands beside its port pin. The tree is built for 60 ps edges,
under the limit below: built for the limit itself, it used fewer and
slower buffers, and the registers' mean arrival at SS reached 228.9 ps,
which leaves the stack's ``chK_ready`` a budget of 325 ps less that
arrival from the copy's clock pin, under the 100 ps that the sign-off
takes as the least output delay (section 14.5). At 60 ps the mean arrival
is 218.5 ps.

Every pin of both trees, buffers, gates and register clock pins alike, has
a clock-path transition limit of 80 ps at each corner and in each mode,
set by ``set_max_transition -clock_path`` in both modes of the grade's
block constraints. The trial tree with the gates read at most 70.2 ps at
SS, at the input of the ``clk_ring`` root buffer, on the wire from the port
(run R29). The limit keeps 14% over that figure. ``check-clock-slew`` reads
every pin of both trees at SS, TT and FF in ``func`` and ``shift`` against
it.

The 900 MHz grade's layout is frozen. It meets the limit at every corner
and mode, with 78.4 ps at worst at SS at the ``clk_ring`` root buffer's
input (R28), but its constraints set no limit, because its flow reads the
same constraints and aims its placement repair and tree at the limit: with
the limit in place, its base no longer rebuilds release 1.0's layout
(R29).

14.8 Power grid below M7
------------------------

The grade's SRAMs take a third more power than the 900 MHz grade's
(section 14.2), and release 1.2's grade, on the 900 MHz grade's grid, read
0.94% of drop on VDD at the supply terminals of ``u_ram_cns`` and 0.89% on
VSS at the hold buffers at the row ends beside ``u_ram_sum2``'s pin
channel, against the block's 1% share (R28). Of the 6.6 mV from
``u_ram_cns``, 5.0 mV fell in the SRAM's M4 bar, the SRAM M5 straps and
the M6 run east to the next M7 straps, and the VSS worst sat 3.5 um of
M1 and M2 rail from its nearest M5 strap. The grade's grid keeps the M7
straps, which are the abstract's supply pins, and changes only what lies
below them:

=================== ========================= =========================
Straps              900 MHz grade             1200 grade
=================== ========================= =========================
M5 over the SRAMs   0.12 um, every 2.7 um     0.12 um, every 1.35 um
M5 in the core      0.12 um, every 5.4 um     0.12 um, every 2.7 um
M6 in the core      0.288 um, every 5.4 um    0.544 um, every 5.4 um
M7                  0.544 um, every 5.4 um    the same
=================== ========================= =========================

The target is a static drop of at most 0.85% on each rail, which leaves
15% of the block's share for the SRAMs' assumed power. On release 1.2's
netlist the grade's grid read 0.585% on VDD and 0.63% on VSS (R30). The denser M5 takes
signal tracks, and the grade still routes without overflow beyond a few
tracks and without DRC faults.
