.. ---------------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and their fixes
.. ---------------------------------------------------------------------------

=========================
Kakapo-LDPC design review
=========================

1. Result
=========

The plan was reviewed before any design work, by working concrete cases
through it and recomputing its budgets, and a second review then worked the
fixed plan through its limits and resets. The faults found are listed below
with their severity, the fix now in the Kakapo-LDPC specification and
interface, and the test or run that covers each case. The table names the
coverage only. Results are recorded with the runs.

The plan of the speed grade 1200 (Kakapo-LDPC specification, section 14)
was reviewed against its budgets at 833 ps and against the changes that the
shorter period makes to each mode before the grade was built. Its findings
are rows G-1 to G-4. The plan of the grade's power rebuild (specification,
sections 14.6 and 14.7) was reviewed against its budgets and mode changes
before it was built, and its findings are rows P-1 to P-4.

.. csv-table::
   :header: "ID", "Severity", "Failing case", "Fix", "Covered by"
   :widths: 6, 8, 34, 30, 22

   "DR-1", "high", "The stop rule (no failed check at its gather and no change in the iteration) confirmed a codeword one iteration late, so a word first correct in iteration 5 took 5,489 to 5,933 cycles against 5,199.", "Gather parities are corrected for later flips in the iteration (own check-node unit, two one-bit rotators), giving the exact syndrome of D_i. A round stops at W_i = 0. Budgets 954 an iteration and 5,063 a word.", "Model test of the corrected parities against the syndrome of D_i in every iteration. ``test=workload`` (word first correct in iteration 5, ``FIGURE word5_cycles``)."
   "DR-2", "high", "A round that reached its limit with a codeword, but with flips in its last iteration, reported failure and a later round restarted.", "The exact syndrome of the last iteration ends the round as converged.", "``test=diversity``, word first correct in its round's last iteration."
   "DR-3", "medium", "The snapshot was ranked by checks failed at their gathers, not by the weight of D_i. An iteration could count 0 while D_i failed 3 checks, and it was then never replaced.", "The snapshot is ranked by W_i, known before the next iteration's first read (boundary stall of up to 14 cycles).", "Model test of the snapshot choice on words where both counts disagree. ``test=diversity``, failed word returned from the snapshot, bit-exact."
   "DR-4", "high", "The new edge sign was written 3 cycles after the sum read, before the lookup that forms it, and the even distance put a read and a write in one edge-sign bank in each scatter cycle.", "Edge-sign read 2 cycles after the sum read, write 3 cycles after its own read. The odd distance puts the write in the other bank.", "SRAM wrapper assertion (no macro sees two accesses in a cycle) on all runs. ``test=workload`` bit-exact."
   "DR-5", "medium", "Channel values are stored in variable order but used in check order, and the channel SRAM stood west, far from the shifter. Unshifted, lane 6 of a circulant with shift 70 took the wrong channel value.", "The forward shifter carries 6 bits a lane. The channel SRAM moves to the east column, the map and snapshot west.", "``test=workload`` bit-exact over many shifts. Floorplan check script in CI (macro columns and orientations)."
   "DR-6", "medium", "After a core reset alone a handshake could start a phantom map write or reply, a 16-cycle core reset was too short for the ring to see, and a header in the first cycle after a ring reset was lost, the next byte being taken as a hop count.", "Handshake ends follow the crossing reset rule. Minimum lengths of 5 ring periods (core, derived from 4 ring periods plus 4 core cycles plus two crossing bounds) and 4 ring periods (ring). The parser takes a header only after an idle cycle.", "``test=reset_core``, ``test=reset_ring``, ``test=reset_both``: minimum lengths, each cycle of a map-word transfer and a register read, random start, access in the first cycle after each reset."
   "DR-7", "medium", "Ring and scan hops between abutted copies had little hold margin (SDFHx1 clock-to-output 38 to 48 ps at FF against 80 ps of skew).", "``ring_out_*`` and ``scan_out`` launch on the falling edge through a lockup latch. The ring clock is held to 350 ps insertion and 80 ps skew.", "Sign-off timing of ``kakapo_stack`` in both modes at both corners, and the stack's flat timing script."
   "DR-8", "medium", "A word accepted before the maps were loaded read power-up map contents, round 0 could restart from an unwritten snapshot, and an iteration limit of 0 was undefined.", "``ch_ready`` stays low until ``CTRL.ENABLE``. Round 0 always starts from the channel values. A limit of 0 is taken as 1.", "``test=ring`` (``ch_ready`` before enable). ``test=diversity`` with a snapshot restart in round 0 and a limit of 0. Four-state simulation after reset."
   "DR-9", "medium", "Synchronous resets did not reach flops behind clock gates that were closed during reset, which stayed unknown.", "Each synchronized reset opens all clock gates of its domain.", "Four-state simulation after reset. Gate-level runs from random and all-ones start states."
   "DR-10", "medium", "Core clock insertion had no margin against 350 ps with an LVT tree and root gates (345 to 370 ps to sinks 275 um away).", "SLVT clock buffers and root gates, clock nets on M5 and M6, estimated at 280 ps.", "Sign-off timing of the routed block, and the insertion and skew script at each corner for both clocks."
   "DR-11", "medium", "The 1% and 2% IR split counted the lateral drop of the block's M7 in neither run, because the block run fed its M7 along its whole length.", "The chip's M8 straps are assumed every 40 um, and the block run is fed only at the M7 points under them.", "Block sign-off IR run with those sources. Stack IR run with its bump points."
   "DR-12", "medium", "A stall of 1, 2 or 3 cycles put a read and a pending write in one sum bank, and a stall of 1 also in one edge-sign bank.", "A stall lasts 0 or at least 4 cycles.", "The SRAM wrapper assertion and the scoreboard's minimum-stall and pending-write assertions, on every bench run. The committed column order stalls only at the iteration boundary (14 cycles), so no bench run stalls at a layer boundary. Stalls there were forced once with altered code tables outside the bench; no committed test repeats that, which stays open."
   "SR-1", "high", "With both resets asserted at power-up, each handshake end copied the other's synchronized toggle, so the values circulated and did not settle. A release at a bad phase left request and acknowledge unequal and started a phantom map or register write.", "While either reset is seen, both ends clear their toggles to 0 and start nothing. Each domain raises its reset status one cycle before clearing. Transfers resume once both statuses are clear.", "``test=reset_both`` at the minimum lengths with releases at each phase, from a random start. ``test=reset_core``, ``test=reset_ring``."
   "SR-2", "high", "After a ring reset in mid-packet, copy 0 waited for an idle cycle, but its cleared ``ring_out_valid`` gave copy 1 an idle cycle, and copy 1 took the next forwarded payload byte as a header.", "Until its parser has seen an idle input cycle, each node discards incoming bytes and holds ``ring_out_valid`` low.", "``test=chain`` (two chained copies, ring reset in mid-packet). ``test=reset_ring``."
   "SR-3", "medium", "The largest round count was stated as 16 and as 64 map words, and a table without a last-round flag could wrap or read unwritten rows.", "At most 16 rounds. Round 15 is last whatever its flag. Rows up to the first flagged one (or row 15) are loaded before enabling.", "``test=diversity`` with a 16-round table that has no last flag."
   "SR-4", "medium", "A core reset could clear the register read-data register while the ring node was capturing it as a good read.", "The read-data register is not reset and is loaded only when a read is served.", "``test=reset_core`` with the reset in each cycle of a register read."
   "G-1", "medium", "Moving SRAM columns to shorten core paths at 833 ps would take the channel SRAM away from the forward shifter in the east column, which it feeds beside the sums, and lengthen the sum path.", "The channel SRAM stays east, beside the forward shifter, and every SRAM keeps the place that it has in the 900 MHz grade.", "The grade's placement, which takes the 900 MHz grade's SRAM places, and its sign-off timing (R24, R26)."
   "G-2", "medium", "A register after an SRAM inside the layer loop would break the 6-cycle latency from a sum read to its check-node update, which the gather pipeline uses in full, and take the worst iteration past 960 cycles. Outside the loop (unload into ``u_dec_out``, commit, restarts) a stage costs one cycle a pass against the word's margin.", "No stage is added. The grade keeps the RTL of release 1.1.", "``test=workload``, ``FIGURE iteration_cycles`` and ``FIGURE word5_cycles`` (878 and 4,675 cycles with the same RTL in R22, and at 0.833 ns in R24 and R26)."
   "G-3", "medium", "The block's M7 straps are the abstract's supply pins, on which the stack's M8 straps land. Changing them for the grade's higher power would change the abstract, and the grade would no longer fit release 1.1's slot.", "The M7 straps stay release 1.1's. Grid work for the grade's power belongs below M7 only. Release 1.2 kept release 1.1's grid below M7, and the power rebuild gives the grade a grid of its own below M7 (specification, section 14.8).", "The rebuilt rows of the grade's sign-off (abstract equal byte for byte, R24 and R26, and R31 with the grade's own grid) and its IR check (0.94% against 1% in R24 and R26; R30 and R31 with the grade's grid)."
   "G-4", "medium", "In ``func`` the scan hops between copies are launched by a lockup latch at the falling edge. The worst (``u_dec3/scan_out[7]`` to ``u_dec4/scan_in[7]``) kept +117 ps at 1.111 ns (R22), and half a period at 833 ps is 139 ps shorter, so it would come out near -22 ps. Case analysis on ``scan_en`` does not reach through the copies' views, which keep the arcs of both modes.", "In the grade's stack, setup is checked one period later in ``func`` through ``scan_out[0:14]`` of copies 0 to 6, with hold at its own edge, because the gate at the end of each chain holds ``scan_out`` at 0 while ``scan_en`` is 0. ``shift`` times the hops in full.", "The block testbench's port protocol assertion (``scan_out[14:0]`` is 0 while ``scan_en`` is 0) on RTL and netlist. The stack's timing in ``shift`` (R24, R26)."
   "P-1", "medium", "The grade's flow files only sourced the 900 MHz grade's. A grid, tree or recovery change made in those would reach the 900 MHz grade's base, whose final DEF must equal release 1.0's.", "The grade's clock script (and any grid script) is a file of its own in ``flow/kakapo_1200/``. The files in ``flow/kakapo/`` stay byte-equal.", "``make base``, which fails unless the base's final DEF equals release 1.0's (CI and the 900 MHz grade's release run)."
   "P-2", "medium", "A deep gate of the root gates' cell, an ``ICGx1``, drives about 118 ps at SS into 16 registers (11.5 fF), against about 29 ps that the tree read at register clock pins at TT.", "The leaf gates are ``ICGx4_ASAP7_75t_SL`` into at most 20 registers (about 40 ps at SS), the syndrome rows get a tree below their gate, and both modes of the grade's constraints set an 80 ps clock-path limit.", "``check-clock-slew`` at every tree pin at SS, TT and FF in both modes (R29: 73.2 ps at worst with the roots beside their pins)."
   "P-3", "medium", "A gate stage deep in the tree adds about 45 ps at SS to its registers' clock. Left unbalanced, it would meet ungated registers on the location-stitched chains, whose hold in ``shift`` keeps only the 15 ps repair margin, and eat into the 80 ps skew limit.", "The tree ends at each leaf gate's clock pin and balances the time behind it against the ungated registers.", "``check-tree-modes`` on the trial trees before routing (R29: skew 17.5 to 26.6 ps, insertion at most 265.1 ps at SS, ``shift`` hold +15.0 ps on every chain, with only the reset synchronizers' first stages short until the routed repair adds their buffers), then the sign-off's timing in both modes."
   "P-4", "medium", "A gated group that kept its load enable beside its gate would hold its value twice, and a mutant of either hold would change nothing that the locked testbench can see, with the block at 27 of 30 and 19 of 20 mutants against 85% and 70%.", "No gated group keeps a load enable. The syndrome rows take the new layer parity unless a correction reaches them, so a gate open in a wrong cycle changes the row. Open: on the correction path the toggle is still qualified by the row's layer, a second hold, so a row clocked by a wrong correction enable keeps its value.", "The grade's block mutants on its RTL: 27 of 30 and 19 of 20 caught (R29, R31). Control mutants on the correction enable's layer term survive (block 97 in R29, stack 96 in R31), as the open part of the fix leaves them."

2. Cases that held
==================

The plan survived the sum-bank rotation at write distance 8 within and across
layers, the CN state hand-over at the layer boundary with 40 accesses in a
54-cycle window, the slot mapping of a 64-lane shift, the memory capacities,
the macro area and column fit, and the port and ring budgets. The worst
gather stage was estimated at about 880 of 1,111 ps at SS, and idle power at
5 to 12% of full load. These are estimates from the review, not from runs.
