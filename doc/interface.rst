.. ---------------------------------------------------------------------------
.. interface.rst
.. Ports, protocols and registers of the decoder block
.. ---------------------------------------------------------------------------

=====================
Kakapo-LDPC interface
=====================

1. Design
=========

The ``kakapo`` block decodes one 9,216-bit quasi-cyclic LDPC code word at a
time. A host streams in the word's channel values over a 128-bit input, the
block decodes them in up to 16 diversity rounds, and it returns the 8,192 data
bits and a status word over a 64-bit output. Configuration, the round maps and
status reads travel over an 8-bit register ring that passes through each copy
of the block in turn. ``kakapo_stack`` chains eight copies on one ring.

The decoder core runs on ``clk_core`` (900 MHz). The ring node runs on
``clk_ring`` (100 MHz), which is asynchronous to the core clock. Each domain
has its own reset pin. Function, schedule and layout are given in the
Kakapo-LDPC specification. This document gives what is seen at the ports and
registers, and it is the reference for the testbench.

2. Ports
========

The block's ports are listed below. Each output comes from a flop or, on
the ring outputs, from a negative-level lockup latch. Each channel,
decoded-output and ring input goes straight to a flop, except two that also
reach flops through logic: ``dec_ready`` drives the load enable of the port
registers of ``dec_data`` and ``dec_last`` and the input select of
``dec_valid`` and ``ch_ready``, and ``ch_valid`` the input select of
``ch_ready``. The rules of sections 3.2 and 4 need this, because a transfer
at an edge changes those outputs in the next cycle, so their flops see both
inputs at that edge. The budgets of the two inputs cover that logic
(Kakapo-LDPC specification, section 10.2). Each scan output comes from its
chain's lockup latch through an AND gate with ``scan_en``. The reset value
is reached by the fourth rising edge of the port's clock after its domain's
reset pin falls (section 8.2), and ``ring_out_*`` show it from the falling
edge that follows.

============== === ===== ========= ====== =====================================================
Port           Dir Width Clock     Reset  Description
============== === ===== ========= ====== =====================================================
clk_core       in  1     n/a       n/a    Core clock, 900 MHz (1.111 ns), 100 MHz in scan shift
clk_ring       in  1     n/a       n/a    Ring clock, 100 MHz, asynchronous to ``clk_core``
rst_core_n     in  1     async     n/a    Core reset, active low, at least 50 ns   
rst_ring_n     in  1     async     n/a    Ring reset, active low, at least 40 ns
test_mode      in  1     static    n/a    1 in scan test, where the reset pins bypass their synchronizers
scan_en        in  1     both      n/a    Scan shift enable, also the test enable of every clock gate
scan_in        in  16    per chain n/a    Scan chain inputs, chains 0 to 14 on ``clk_core``, 15 on ``clk_ring``
scan_out       out 16    per chain n/a    Scan chain outputs, falling-edge launch, 0 while ``scan_en`` is 0      
ch_data        in  128   core      n/a    Channel values of one beat (section 3.1)
ch_valid       in  1     core      n/a    Channel beat valid
ch_ready       out 1     core      0      Block accepts a channel beat (section 3.2)
dec_data       out 64    core      0      Decoded data beat or status word (section 4)
dec_last       out 1     core      0      1 on the status beat, the 129th beat of a word
dec_valid      out 1     core      0      Output beat valid
dec_ready      in  1     core      n/a    Host accepts an output beat
ring_in_data   in  8     ring      n/a    Ring byte from the previous copy or the host
ring_in_valid  in  1     ring      n/a    Ring byte valid
ring_out_data  out 8     ring      0      Ring byte to the next copy, launched on the falling edge
ring_out_valid out 1     ring      0      Ring byte valid, launched on the falling edge
============== === ===== ========= ====== =====================================================

A transfer on either stream takes place at a rising ``clk_core`` edge at which
valid and ready are both 1. ``dec_valid`` does not depend on
``dec_ready``. Once ``dec_valid`` is 1, it stays 1 and ``dec_data`` and
``dec_last`` stay stable until the beat is accepted, unless the core is reset.
While ``dec_valid`` is 0, ``dec_data`` and ``dec_last`` hold the last beat
that was shown, or 0 after a core reset, and are never unknown. The host must
not read them as a beat then.
The block samples ``ch_data`` only at an accepting edge, so the host may lower
``ch_valid`` between beats at will.

3. Channel input
================

3.1 Beat layout
---------------

A word is sent as 144 beats. Beat *b* (0 to 143) carries the 64 channel values
of block column *j* = *b* div 2, half *h* = *b* mod 2, which are the code bits
*n* = 64 *b* to 64 *b* + 63. Bits ``ch_data[2k+1:2k]`` hold the channel value
of code bit *n* = 64 *b* + *k*, where bit 2 *k* + 1 is the hard read and bit
2 *k* the soft read. Beats 0 to 127 carry the data bits and beats 128 to 143
the parity bits.

The four channel values are coded as follows.

======= ========= ========= ==============
Value   Hard read Soft read Channel weight
======= ========= ========= ==============
``00``  0         weak      +1
``01``  0         strong    +2
``10``  1         weak      -1
``11``  1         strong    -2
======= ========= ========= ==============

3.2 Word protocol and ``ch_ready``
----------------------------------

The input has no framing signal. The block counts beats, and the 144th
accepted beat ends the word. A word is in flight from the acceptance of its
first beat until the acceptance of its status beat (``STATUS.BUSY``). The
block loads, decodes and returns one word at a time.

``ch_ready`` follows these rules:

* It is 0 while the core is in reset and stays 0 after the reset until
  ``CTRL.ENABLE`` is set.
* With ``CTRL.ENABLE`` set and no word in flight it is 1.
* Once the first beat of a word has been accepted it stays 1 until the 144th
  beat is accepted, whatever ``CTRL.ENABLE`` does in the meantime.
* It is 0 from the cycle after the 144th beat is accepted. It rises again
  in the cycle after the word's status beat is accepted, if ``CTRL.ENABLE`` is
  set then.
* When ``CTRL.ENABLE`` is cleared with no word in flight, it falls within two
  ``clk_core`` cycles of the register changing. A beat accepted before it falls
  starts a word, and that word is decoded and returned.

``ch_ready`` can therefore fall inside a word only through a core reset. The
host may pause inside a word for any number of cycles by lowering
``ch_valid``.

4. Decoded output
=================

A word is returned as 129 beats. Beat *b* (0 to 127) carries the decisions of
code bits *n* = 64 *b* to 64 *b* + 63, with ``dec_data[k]`` the decision on
bit 64 *b* + *k* (1 when the decoded bit is 1). Beat 128 is the status word,
marked by ``dec_last`` = 1. A converged word returns the decisions of its final
sums, which satisfy all parity checks. A failed word returns the snapshot,
the decisions of the iteration with the fewest unsatisfied checks in the word.

The status word has the fields below.

======= =============== ==============================================================
Bits    Field           Value
======= =============== ==============================================================
0       converged       1 when the returned decisions satisfy all checks
1       failed          inverse of bit 0
5:2     round           index of the final round, 0 to 15
11:6    iterations      iterations run in the final round, 1 to 63
21:12   total           iterations run in the word, all rounds
32:22   weight          unsatisfied checks of the returned decisions, 0 when converged
63:33   reserved        0
======= =============== ==============================================================

A failed word reports the last round of its table, the iteration limit of
that round, and the lowest weight seen in the word.

With ``dec_ready`` held at 1, the 129 beats leave on consecutive cycles.
``dec_ready`` may be 0 for any number of cycles. The block then holds the
current beat and pauses the unload, and nothing else in the block waits on it
except the next word's load.

5. Register ring
================

5.1 Packets
-----------

The ring carries bytes sampled at rising ``clk_ring`` edges at which
``ring_in_valid`` is 1. A packet is a header byte followed by its payload
bytes in consecutive cycles. The header is ``{cmd[2:0], hop[4:0]}``, with the
command in bits 7:5. Packets may follow one another with no idle cycle, and
the byte after a packet's last byte is the next header.

The commands and their payloads are listed below.

=== ========== ================================ ======================================
cmd Name       Bytes after the header           Use
=== ========== ================================ ======================================
0   NOP        none                             forwarded unchanged by each copy
1   REG_WRITE  ADDR, D0, D1, D2, D3             write a 32-bit register, D0 = bits 7:0
2   REG_READ   ADDR                             read a 32-bit register
3   MAP_WRITE  ROW, M0 to M31                   write map row ROW, Mk = bits 8k+7:8k
4   READ_REPLY ADDR, D0, D1, D2, D3             answer to a REG_READ, from a copy
5-7 reserved   none                             forwarded unchanged by each copy
=== ========== ================================ ======================================

A REG_WRITE is 6 bytes long, a REG_READ 2, a MAP_WRITE 34 and a READ_REPLY 6.

5.2 Hop-count addressing
------------------------

Copies are numbered along the ring, copy 0 being the first that a packet from
the host meets. In the stack, copy *k* is ``u_dec`` *k*. The hop field of
REG_WRITE, REG_READ and MAP_WRITE selects the copy as follows.

============ ============================================================
hop          Action of the copy
============ ============================================================
0            the copy consumes the packet and does not forward it
1 to 30      the copy forwards the packet with hop decreased by one
31           REG_WRITE and MAP_WRITE are consumed and forwarded unchanged
31           a REG_READ is taken as hop 0
============ ============================================================

A packet with hop *k* below 31 thus reaches copy *k*, counted from 0. A hop
count equal to or larger than the number of copies leaves the chain with
that number taken off. NOP, READ_REPLY and
the reserved commands are forwarded unchanged and not consumed. Their hop
field is not decremented.

5.3 Forwarding
--------------

A forwarded byte sampled at rising edge *E* is driven onto ``ring_out_*`` from
the falling edge that follows edge *E* + 1, so the next copy samples it at edge
*E* + 2. The latency is two ``clk_ring`` cycles a copy, 16 cycles through the
stack. A consumed packet is not forwarded, and ``ring_out_valid`` is 0 in its
cycles. A copy acts on a consumed packet when its last byte arrives.

A packet that ends early, with ``ring_in_valid`` at 0 before its last byte,
has no effect in a copy that consumes it, and ``RING_STATUS.ABORT`` is set
there. The bytes already forwarded reach the next copy as the same short
packet.

5.4 Read replies
----------------

A copy answers a REG_READ addressed to it with a 6-byte READ_REPLY, whose
header is ``{3'b100, flags[4:0]}``. Flag bit 0 marks an abandoned read, which
carries data 0. Flag bits 4:1 are 0. ADDR repeats the address read.

The copy sends its reply once it has the data, starting in a cycle in which no
byte arrives, so the reply takes the output slot of an idle input cycle and
does not cut a forwarded byte. When the host keeps to section 5.5 no other
traffic passes the copy, and the reply has idle cycles on both sides. With
the ADDR byte sampled at rising edge *E*, the next copy samples the header by
edge *E* + 10. Replies are forwarded unchanged by later copies and leave the
stack at ``u_dec7``.

Bytes that arrive at a copy while it sends a reply are dropped, and
``RING_STATUS.OVERRUN`` is set. The copy then discards incoming bytes until it
sees a cycle with ``ring_in_valid`` at 0, so that the rest of a cut packet is
not taken as a header. A REG_READ addressed to a copy that still owes a reply
is ignored and sets ``RING_STATUS.OVERRUN``, and so is a REG_WRITE, REG_READ
or MAP_WRITE whose payload arrives while the previous register access, or the
previous map write, still occupies its staging register (section 6.3).

5.5 Host rules
--------------

The host keeps at most one REG_READ in flight on the ring and sends no further
packet until its reply has left the chain. After releasing ``rst_ring_n`` it
holds ``ring_in_valid`` at 0 for at least four ``clk_ring`` cycles before the
first header (section 8.6). It loads the map rows before it sets
``CTRL.ENABLE`` (section 7).

6. Registers
============

6.1 Core registers
------------------

The core registers are 32 bits wide at byte addresses. Every address except
0x80 is decoded in the core and reached through the ring's crossing into the
core clock domain.

======= ================ ====== ========== =============================================================
Address Name             Access Reset      Fields
======= ================ ====== ========== =============================================================
0x00    CTRL             RW     0          [0] ENABLE, 1 allows the block to accept words
0x04    STATUS           RO     0          [0] BUSY, word in flight. [1] ENABLE, copy of CTRL.ENABLE.
                                           [2] ABANDONED, set when the core abandoned a ring transfer
                                           because the ring was reset, cleared by a read of STATUS
0x08    WORD_COUNT       RO     0          words returned, counted when the status beat is accepted, wraps
0x0C    FAIL_COUNT       RO     0          failed words returned, wraps
0x10    LAST_STATUS_LO   RO     0          status word bits 31:0 of the last returned word
0x14    LAST_STATUS_HI   RO     0          status word bits 63:32 of the last returned word
0x18    ID               RO     0x4B4C0001 constant
======= ================ ====== ========== =============================================================

Unlisted bits read 0. Every other address except 0x80, including the
addresses that are not a multiple of 4, reads 0 and ignores writes. Writes to
read-only registers are ignored. Only a core reset clears the counters.
``LAST_STATUS_LO`` and ``LAST_STATUS_HI`` are read by two separate packets, so
a word that completes between them pairs halves of two status words. The
host reads ``WORD_COUNT`` before and after to detect this.

6.2 Ring-local register
-----------------------

Address 0x80 belongs to the ring node. It is answered without a crossing,
also while the core is in reset, and its replies do not carry the abandoned
flag.

======= ================ ====== ===== =============================================================
Address Name             Access Reset Fields
======= ================ ====== ===== =============================================================
0x80    RING_STATUS      RO     0     [0] OVERRUN, bytes or a packet dropped (section 5.4).
                                      [1] ABORT, a consumed packet ended early.
                                      [2] DROPPED, a write for the core arrived while it was in reset.
                                      [3] ABANDONED, a transfer to the core ended by a core reset.
                                      Cleared by a read.
======= ================ ====== ===== =============================================================

A write to 0x80 is ignored. ``rst_ring_n`` clears ``RING_STATUS``.

6.3 Access timing
-----------------

A register write takes effect in the core within three ``clk_ring`` cycles
after its last byte is sampled. Transfers take effect in the core in the order
in which their packets ended, so a REG_READ after a REG_WRITE to the same
register returns the written value. A read returns the value that the register
held before the cycle in which it is served. An event in that cycle takes
effect afterwards and is not lost, and a status bit that is set in the cycle
of a clearing read stays set.

Register writes and reads share one crossing and staging register, and map
writes have their own. A staging register in the ring node is free again
within five ``clk_ring`` cycles after the packet's last byte, and a register
access that follows another waits there for the other's handshake. A map
write also waits in the core for the previous map write to reach the SRAM,
which takes at most two core cycles.

7. Maps and round control
=========================

The map SRAM holds 64 rows of 256 bits, written by MAP_WRITE. Row *r* holds
the variable-node map and the control of round *r*. Its fields are listed
below.

======= ================= ============================================================
Bits    Field             Meaning
======= ================= ============================================================
191:0   map               entry *i* at bits 3 *i* + 2 : 3 *i*, as {sign, magnitude[1:0]}
197:192 limit             iteration limit of the round, 0 is taken as 1
198     restart           0 restarts from the channel values, 1 from the snapshot
201:199 strength          sum magnitude of a restart from the snapshot, 0 to 7
202     last              1 marks the last round of the table
255:203 reserved          written as 0, ignored
======= ================= ============================================================

Entry *i* = 16 *ch* + (*E* mod 16) is the message sent for channel value *ch*
and extrinsic sum *E* (-7 to +7, so the entries with *E* mod 16 = 8 are not
used). A message with sign 1 and magnitude 0 is legal and has value 0.

A word runs at most 16 rounds, from row 0 upward. A round reads its row once,
when it starts, and keeps that copy. Round 0 starts after the word's 144th
beat is accepted. The first row with ``last`` set is the last round, and
round 15 is the last round whatever its flag. Rows after the
last round are not read. Rows 16 to 63 can be written but are not read.
Round 0 always starts from the channel values, whatever its restart
field. A restart from the snapshot with strength 0 sets all sums to 0.

The host must write every row from 0 up to the first flagged row (or row 15)
before it sets ``CTRL.ENABLE``. The map SRAM is not cleared by either reset, so
after a reset the rows need not be reloaded, except a row whose MAP_WRITE was
abandoned (section 8). Bits 7:6 of ROW are ignored, so ROW selects row ROW
mod 64.

8. Resets
=========

8.1 Lengths
-----------

Both clocks must run while either reset is asserted. The minimum pulse
lengths below cover the reset synchronizers and the clearing of the
crossings on both sides, as derived in the Kakapo-LDPC specification, section
7.

============== =============================================== =======
Reset          Minimum length                                  Value
============== =============================================== =======
``rst_core_n`` 5 ``clk_ring`` periods                          50.0 ns
``rst_ring_n`` 4 ``clk_ring`` periods                          40.0 ns
============== =============================================== =======

The resets may be asserted and released in any order and at any phase of
either clock. At power-up both must be asserted together for their minimum
lengths.

8.2 Entry and exit
------------------

Each reset pin passes through a two-flop synchronizer in its own domain. The
domain's logic takes its reset values by the fourth rising edge of its clock
after the pin falls, and it runs again from the third or fourth rising edge
after the pin rises. A port may still accept a transfer in the cycles before
its logic enters reset. That transfer is then lost with the rest of the
domain's state. With ``test_mode`` at 1 the pin drives the reset directly.

Each domain shows its reset to the other through a reset status flop. The
status is raised in the first cycle of the domain's reset, one cycle before
the domain clears its crossing state, and it is cleared one cycle after the
reset ends. The ring node sees the core as in reset while its synchronized
copy of the core status is set, which lasts until at most four ``clk_ring``
cycles after ``rst_core_n`` rises.

8.3 Core reset alone
--------------------

A core reset returns the core registers to their reset values, stops the
decoder and both streams, and sets ``ch_ready`` and ``dec_valid`` to 0. The
word in flight is abandoned. It gives no status beat and is not counted, and
the host resends it whole after setting ``CTRL.ENABLE`` again. The SRAM
contents, the maps among them, are kept. The ring node keeps running and
forwards packets throughout.

Ring transfers to the core are treated as follows:

* A REG_WRITE or MAP_WRITE underway when the core enters reset is abandoned
  and sets ``RING_STATUS.ABANDONED``. An abandoned map row holds either its old
  or its new 256 bits, and the host rewrites it.
* A REG_READ underway is answered with the abandoned flag and data 0, and it
  sets ``RING_STATUS.ABANDONED``. A read whose completion the ring node has
  already seen is answered with its data.
* A REG_WRITE or MAP_WRITE whose last byte arrives while the ring node sees the
  core in reset is dropped and sets ``RING_STATUS.DROPPED``.
* A REG_READ of a core register that arrives while the ring node sees the core
  in reset is answered at once with the abandoned flag and data 0, and sets no
  ``RING_STATUS`` bit.

8.4 Ring reset alone
--------------------

A ring reset clears the ring node. Its parser returns to idle,
``RING_STATUS`` reads 0, ``ring_out_valid`` is 0, and a packet being received
or forwarded is cut off. A reply that has not been sent is lost. The core keeps
decoding, a word in flight completes and is returned, and the core registers
keep their values.

A transfer whose last byte arrived at least five ``clk_ring`` cycles before
``rst_ring_n`` fell has been performed. A later one can be performed or not. The core abandons a transfer that it has taken but not
finished when it sees the ring's reset status, and sets
``STATUS.ABANDONED``. An abandoned map row holds either its old or its new
contents. Because ``RING_STATUS`` is cleared by the ring reset, the host
repeats any write that ended shortly before it reset the ring.

8.5 Both resets
---------------

With both resets asserted, the registers of both domains take their reset
values, both streams are idle, and all transfers between the domains are
abandoned without a status bit. ``STATUS`` and ``RING_STATUS`` read 0 after
the release, unless a write arrives while the core is still in reset, which
sets ``RING_STATUS.DROPPED`` as in section 8.3. The map SRAM keeps its
contents, which are undefined after power-up.

8.6 Rules after a reset
-----------------------

Three rules keep a reset from starting anything it should not:

* **Crossings.** While either end sees its own reset or the other domain's
  reset status, it clears its toggle to 0, abandons any transfer and starts
  nothing. Transfers start again only when both statuses are clear. Both ends
  then hold equal toggles, so releasing the resets at any phase starts no map
  write, register write or reply by itself.
* **Ring parser.** After a ring reset, a node discards incoming bytes and holds
  ``ring_out_valid`` at 0 until its parser has seen one cycle with
  ``ring_in_valid`` at 0. A reset in the middle of a packet thus drops the rest
  of that packet in the first copy, and the next copy sees idle cycles instead
  of payload bytes that it would take as a header.
* **Read data.** The core's read-data register is not reset and is loaded only
  when a read is served. A core reset that arrives just after a read was
  served therefore cannot change the data that the ring node captures.

The first access after each reset has the outcome below.

=================================== ==================================================================
Access in the first cycle after     Outcome
the reset pin rises
=================================== ==================================================================
Channel beat, ``rst_core_n``        not accepted, because ``ch_ready`` is 0 until CTRL.ENABLE is set
REG_WRITE header, ``rst_core_n``    performed, because its last byte arrives after the core is seen
                                    out of reset
REG_READ header, ``rst_core_n``     answered, with the abandoned flag if the core is still seen in
                                    reset when its ADDR byte arrives
Any header, ``rst_ring_n``          discarded with the rest of its packet, because the node waits for
                                    a cycle with ``ring_in_valid`` at 0
=================================== ==================================================================

A header sent after four cycles with ``ring_in_valid`` at 0 following the
release of ``rst_ring_n`` is accepted.

9. Requests that meet
=====================

The outcomes where two requests meet on one address or resource are listed
below. Each reset case is given in section 8.

=================================================== ===============================================================
Case                                                Outcome
=================================================== ===============================================================
Map write and a round's map read in one cycle       the read is served, and the write is performed in the next cycle
Map write to the row that a round has read          the round keeps the row as read, and the write applies from the
                                                    next read of that row
Map write while a word is in flight                 allowed, and each later round of the word reads the new row
``CTRL.ENABLE`` cleared while a word is in flight   the word completes and is returned, and no further word is
                                                    accepted
``CTRL.ENABLE`` cleared as a first beat is taken    that beat starts a word, which completes
Packet for a copy whose core is in reset            writes are dropped and reads answered as abandoned (section 8.3)
Reply ready while bytes arrive                      the reply waits for the parser and output to be idle, and bytes
                                                    arriving during it are dropped, with OVERRUN
REG_READ to a copy that still owes a reply          ignored, with OVERRUN
Read of a register in the cycle it changes          the old value is returned, and the change is kept
Clearing read in the cycle a status bit is set      the bit stays set
REG_WRITE followed by REG_READ of the register      the read returns the written value
Two packets of one kind back to back                both are performed, in order
MAP_WRITE to row 16 to 63                           stored, not read by a round
Write to a read-only or unused address              ignored
=================================================== ===============================================================

A word can thus run with rows from before and after a map write. A host that
needs one table for a whole word writes the maps while ``STATUS.BUSY`` is 0.

10. Test
========

With ``test_mode`` at 1 the reset synchronizers are bypassed. With ``scan_en``
at 1 the 16 scan chains shift and every clock gate is open. Chains 0 to 14
hold the ``clk_core`` flops, balanced to within one flop of each other, and
chain 15 holds the ``clk_ring`` flops, so no chain crosses a clock. Each chain
ends in a negative-level lockup latch, and ``scan_out`` changes on the falling
edge of the chain's clock. In scan shift both clocks run at 100 MHz. In
functional operation ``test_mode`` and ``scan_en`` are 0.

11. Stack ports
===============

``kakapo_stack`` places copies ``u_dec0`` to ``u_dec7`` from south to north.
Its ports are listed below.

============================== =============================================================
Port                           Connection
============================== =============================================================
clk_core, clk_ring             all copies
rst_core_n, rst_ring_n         all copies
test_mode, scan_en             all copies
ring_in_data, ring_in_valid    ``u_dec0``, whose ring output feeds ``u_dec1``, and so on
ring_out_data, ring_out_valid  ``u_dec7``
scan_in                        ``u_dec0``, whose ``scan_out`` feeds ``u_dec1``, and so on
scan_out                       ``u_dec7``
chK_data, chK_valid, chK_ready channel input of ``u_decK``, K = 0 to 7
decK_data, decK_last,          decoded output of ``u_decK``
decK_valid, decK_ready
============================== =============================================================

Each copy's ports behave as in sections 2 to 10. Hop count *k* addresses
``u_dec`` *k*.
