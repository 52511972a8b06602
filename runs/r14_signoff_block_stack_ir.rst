.. ---------------------------------------------------------------------------
.. r14_signoff_block_stack_ir.rst
.. The block's sign-off with the burst test, and the stack's IR again
.. ---------------------------------------------------------------------------

=========================================================
R14: block sign-off with the burst test, stack IR again
=========================================================

The block was laid out again from synthesis at commit dbad41c (the frozen
outline set as fixed dimensions), which gave the layout of R09 cell for
cell and views equal to the committed ones. The whole sign-off command ran
on it with the working tree's bench, which held the new ``test=burst``
(``signoff run signoff/kakapo.toml -j 6``, 47 minutes). It ended::

   SIGNOFF PASS kakapo: 30 passed; not applicable: frozen, antenna, levels, faults

=============================== ============== ==============
Figure                          R09            R14
=============================== ============== ==============
setup slack, SS, func           +189.1 ps      +189.1 ps
hold slack, FF                  +13.1 ps       +13.1 ps
mutants, all / control          86.7% / 95.0%  90.0% / 95.0%
rebuilt views                   n/a            9 of 9
IR drop, VDD                    0.71%          0.71%
=============================== ============== ==============

The burst words caught mutant 31 (bit 3 of a syndrome octet count). The
other four survivors (7, 12, 21 and 108 of this draw) change no output, and
each stands in ``signoff/pending`` under its own key with the reason.

With that report on record, the stack's power, ir and levels ran again on
the stack of R13 (``--only power,ir,levels``, signoff 1.6d). Each copy now
counted with the block's 72.93 mW, and levels passed. ir read::

   OPEN  ir           0 of 2 items passed, 711 s
         fail drop/VDD: 6.6107 % (at most 2), 46.3 mV at u_dec5 (84.672, 1617.84)
         fail drop/VSS: 5.5816 % (at most 2), 39.1 mV at u_dec7 (83.648, 2205.36)

These are R10's figures to the last digit, so the solver's treatment of
the copies has not changed in signoff 1.6d. Its current file still bunches
each copy's current on the copy's mid-height row of M7 pins. The two
largest M7 currents of the first copies, as the file gives them (columns:
layer, x, y of both nodes in um, current in A):

.. code-block:: text

   M7,63.0720,132.9400,M7,63.0720,149.0400,2.446e-03
   M7,100.8720,132.9400,M7,100.8720,149.0400,2.432e-03
   M7,63.0720,426.7000,M7,63.0720,442.8000,2.452e-03
   M7,100.8720,426.7000,M7,100.8720,442.8000,2.441e-03
   M7,63.0720,720.4600,M7,63.0720,736.5600,2.357e-03
   M7,100.8720,720.4600,M7,100.8720,736.5600,2.340e-03

Of the 27 largest M7 currents of each copy, 25 or 26 lie on that row
(130.8 to 146.9 um above the copy's south edge), at 2.3 to 2.5 mA each,
in every copy. The 'tool:' row stays in ``signoff/pending`` with these
figures, and ``check-stack-ir`` stands in for the stack's share.
