.. ---------------------------------------------------------------------------
.. r33_whole_900.rst
.. The 900 MHz grade rebuilt whole, and the stack's ir tried again
.. ---------------------------------------------------------------------------

=================================================================
R33: the 900 MHz grade rebuilt whole, and the stack's ir again
=================================================================

From a clean checkout of commit 7ac369e with an empty build folder, one
``make signoff SIGNOFF_FLAGS="-j 12"`` ran on signoff 1.6d from 12:33 to
14:26 (113 minutes). It rebuilt release 1.0's base, the ECO of release
1.1, the block's views and sign-off, the stack of eight and its sign-off,
the own checks and the release figures. The design, constraints and flow
are release 1.1's; the commits since release 1.2 change documents,
records and ``signoff/pending`` only. The run was made to try the stack's
'tool:' row again on a new machine.

For its first nine minutes it ran beside R32 (``r32_whole_1200.rst``),
whose stack sign-off the kernel stopped for want of memory at 12:42; a
synthesis process of 9.0 GB was stopped at 12:45 as well. Every step of
R33 passed after that, and R32 was stopped at 13:02, so R33 ran alone from
then on.

Block
=====

::

   SIGNOFF PASS kakapo: 31 passed; not applicable: antenna, levels, faults

The base's final DEF equals release 1.0's and the ECO's equals release
1.1's (sha256 e238b221a79f5841...). The figures equal R25's: setup
+197.1 ps, hold +13.0 ps, 72.42 mW, 63,356 synthesized cells, mutants
90.0% and 95.0% (survivors 7, 12, 21 and 108), coverage 100% and 100%, and
the record check held all 19 figures of ``runs/signoff.csv``.

Stack
=====

::

   SIGNOFF OPEN kakapo_stack (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, goals, faults

``ir`` read the same as in R20 and R25, with the same voltage-file lines,
one terminal a copy at the copy's centre
(``u_dec5,VDD,M1,84.6720,1617.8400,0.654051`` and
``u_dec7,VSS,M1,83.6480,2205.3600,0.038795``)::

   fail drop/VDD: 6.5641 % (at most 2), 45.9 mV at u_dec5 (84.672, 1617.84) [open: tool: ...]
   fail drop/VSS: 5.5421 % (at most 2), 38.8 mV at u_dec7 (83.648, 2205.36) [open: tool: ...]

so its 'tool:' row stays, and ``check-stack-ir`` stands in at 1.046%
(VDD) and 1.006% (VSS). The other figures equal R25's: setup +100.9 ps,
hold +28.5 ps, 579.75 mW, mutants 86.7% and 95.0% (survivors 4, 11, 14, 23
and 106), drc (3,766 s) and lvs clean, and the record check held 16
figures.

Own checks and release figures
==============================

``make checks`` ended in ``checks: all passed``, with R25's figures:
every four-state test (9 block, 1 chain, 6 stack), clock insertion
248.5 ps and skew 24.7 ps at SS, idle power 4.7% of full load, flat stack
setup +232.4 ps, ``check-stack-ir`` as above, every chain exact, and
``check-clock-slew`` N/A as in section 7 of the README (62.2 ps and
78.4 ps at worst). ``make release-figures`` gave the same path kinds as
R22, among them ``dec_ready`` to ``u_dec_out.dec_data[1]`` at +192.1 ps
and ``ch_valid`` to ``u_chan_in.ch_ready`` at +278.2 ps (setup, SS), and
the same views report against the base (118, 109 and 107 arcs moved, a
report). The ``make`` ended with status 0.
