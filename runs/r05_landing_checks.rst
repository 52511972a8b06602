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
