.. ---------------------------------------------------------------------------
.. r08_stack_first_layout.rst
.. First layout and sign-off attempt of the stack
.. ---------------------------------------------------------------------------

====================================
R08: first layout of the stack
====================================

The stack of eight copies was laid out from the block's views of 01:30
(before the M7 change of R06): an abutted column of 167.616 x 2354.4 um with
10.4 um strips, 90 cells of its own (limit 100), an M8 grid on each copy's
M7 pins, M9 straps with assumed bumps, and a balanced spine of 15 BUFx12f
for each of the six shared nets. Routing ended with no router violation and
the GDS merged. The same flow run twice gave identical DEF and netlist.

The sign-off run was stopped after 36 minutes, in drc. The groups that had
finished passed lock, design, bench, size, structure, equivalence, rtl,
placement, grid, parasitics, clocks, constrained, corners, macros, power and
routing. The failures stand in ``signoff/pending`` under ``kakapo_stack``.

The main cause is in the constraints. The stack has no registers, so its
port budgets count from the ideal clock, and the spine's 401 ps of latency
lands on every output's setup and input's hold (-521 ps and -588 ps at SS).
The budgets must count from the copies' clock pins, which the specification
has to decide before the next run. The hops between copies, which the stack
run exists to check, meet with room in both modes and at both corners when
timed in an own session on the final layout:

============ =============== ===================== =====================
Path         Mode            Setup SS / FF (ps)    Hold SS / FF (ps)
============ =============== ===================== =====================
ring hops    func and shift  +4408 / +4515         +5087 / +5045
scan hops    func            +183 / +298           +637 / +613
scan hops    shift           +4308 / +4429         +5082 / +5058
============ =============== ===================== =====================

Not checked: DRC beyond 34 of 803 windows, LVS, mutants and the levels
check. The IR figure (11.7%) places each copy's power at one point and does
not measure the stack's share of the drop.
