.. ---------------------------------------------------------------------------
.. r19_idle_watch.rst
.. Idle watch of SRAM and clock gate enables, and mutant probes
.. ---------------------------------------------------------------------------

=====================================================
R19: idle watch of SRAM and clock gate enables
=====================================================

Three survivors of the stack's draw (11, 14 and control mutant 106) and
one of the block's (21) change only the activity of an SRAM or a clock
gate. Mutant 23 of the stack inverts the sign bit of one lane's message
register in copy 5. These runs, on the working tree after commit 20f16ba
with signoff 1.6d and the simulator of ``tools/README.rst``, looked for
tests that see them.

Idle watch
==========

``tb/idle_watch.sv`` is bound into the SRAM and clock gate models. While a
copy is out of core reset and holds no word, from the acceptance of its
status beat to the first offer of its next channel beat, every SRAM enable
of the copy except the map SRAM's must be 0, and every core clock gate
enable except those of the channel input and the map staging (Kakapo-LDPC
specification, sections 6.2, 7.1 and 7.2). Checking starts at the fourth
core edge of such a window, so that a reset release or the end of an
unload has settled. Both benches mark these windows: the configuration
before the first word, the gaps between words and the end of each run, and
the block's 2 us idle window.

With the watch in both benches' file lists, the sign-off's mutant runs
caught every one of the four:

=================================== ============= ============= ====================
Run (``--only mutants``)            all (bar 85%) control (70%) survivors
=================================== ============= ============= ====================
kakapo_stack, R17                   86.7%         95.0%         4, 11, 14, 23; 106
kakapo_stack, with the watch        93.3%         100.0%        4, 23
kakapo, R17                         90.0%         95.0%         7, 12, 21; 108
kakapo, with the watch              93.3%         95.0%         7, 12; 108
=================================== ============= ============= ====================

The design check of the same tree failed on it, however, since a sign-off
bench may not reach inside the design::

   fail bench/inside: 4 places where the bench reaches inside the design:
        tb/idle_watch.sv:226 bind ICGx1_ASAP7_75t_SL, tb/idle_watch.sv:227 bind
        fakeram_256x128, tb/idle_watch.sv:228 bind fakeram_256x64,
        tb/idle_watch.sv:229 bind fakeram7_64x256

The watch therefore left the sign-off's file lists. The benches compile it
only when ``IDLE_WATCH`` is defined, which the own check
``check-idle-watch`` does (stack: ``test_mode`` and ``workload``; block:
``idle`` and ``workload``). Survivors 11, 14, 106 and 21 stay in
``signoff/pending``, each with this reason, and the mutant figures of the
sign-off are R17's again.

The check was seen to fail. A scratch copy of the RTL, outside the
repository, selects one mutant by plusarg (``+mutant=N``) in the named copy
only::

   mutant 11   FAIL stack test=test_mode: ERROR [204.980 ns] idle watch: copy 7 u_ram_esa enable is 1 while the copy holds no word
   mutant 14   FAIL stack test=test_mode: ERROR [204.980 ns] idle watch: copy 3 u_cg_count enable is 1 while the copy holds no word
   mutant 106  FAIL stack test=test_mode: ERROR [204.980 ns] idle watch: copy 1 u_ram_ch enable is 1 while the copy holds no word
   mutant 21   FAIL block test=idle: ERROR [53.884 ns] idle watch: copy 0 u_cg_word enable is 1 while the copy holds no word

With no mutant selected, all eight runs passed. The watch adds about 3 s to
the stack's six runs (48 s together).

Weaknesses of the watch:

* In the block's flattened gate-level netlists the clock gates are
  latches, not cells, so there only the SRAMs can be watched. The own
  check runs on the RTL alone.
* A copy whose core is reset during a word is not watched again until its
  next word ends. No run does this.
* The map SRAM and the map staging gate are not watched, because ring map
  writes use them with no word held.

In four-state simulation the block's bench fails its protocol check on
``dec_last``, which is unknown for four core cycles of each run while
``dec_valid`` is low (at 6.91 us in ``test=workload`` and 7.89 us in
``test=idle``). The sign-off's simulations start from random two-state
values and do not show it. The own check runs the block in that way too,
and the finding is listed in the README.

Mutant 23
=========

The inversion of bit 2 of ``message_q`` in lane 24, put into a scratch copy
of the block's RTL, left the block bench's ``workload``, ``diversity`` and
``burst`` runs passing. The bit is the sign of *Q*. Each check of a layer
takes exactly 27 gather updates, one for each position, so its running
sign ends inverted. The new message sign is that running sign XOR the
inverted sign of *Q*, and the stored state sign and the edge sign, which is
written from the same bit, are used only XORed together as the old message
sign (Kakapo-LDPC specification, sections 5.2 and 5.3). Every inversion
cancels, so no run can show the mutant. Its entry in ``signoff/pending``
now gives this reason in place of the near-limit word that it asked for.
