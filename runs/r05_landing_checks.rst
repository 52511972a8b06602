.. ---------------------------------------------------------------------------
.. r05_landing_checks.rst
.. Landing checks from a clean clone
.. ---------------------------------------------------------------------------

=============================
R05: landing checks
=============================

The landing checks ran once from a clean clone of commit c57e932, with an
empty build folder and an empty HOME, as CI runs them. They took 10 min 53 s.

=============== ======= ====== ==================================================================
Step            Result  Time   Note
=============== ======= ====== ==================================================================
model           pass    22 s   25 model tests
signoff_bench   fail    362 s  pending rows of runs that had been fixed, mutants 83.3% (R04)
flow            pass    40 s   synthesis through scan stitching with the flow's stops
equivalence     pass    27 s   stitched netlist proved equal to the RTL
signoff_early   pass    198 s  SIGNOFF PARTIAL, no failing item
floorplan       pass    2 s    all floorplan and scan items
=============== ======= ====== ==================================================================

Both failures of the sign-off step were mended in commit 057225e.

A second clean clone, of commit 83aae72, ran the same steps after the
equivalence reference was given the views of the reset bypass cells. Model
(24 s), sign-off lock, design, bench and mutants (342 s), the flow (36 s),
equivalence (22 s) and the floorplan check (2 s) passed. The early sign-off
step stopped at once, because an earlier landing run in the same folder,
still running when the clone was remade, had left files in its output
folder. Run again alone it passed (SIGNOFF PARTIAL, no failing item, 229 s).
The landing script now empties its output folder before the first step.
