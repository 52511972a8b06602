.. ---------------------------------------------------------------------------
.. README.rst
.. Run table of the kakapo block
.. ---------------------------------------------------------------------------

===  ===========================  ==============  ========  ========  =========  ========  ===  ==========  ===========================
Run  Stage reached                Commit          WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)  Record
===  ===========================  ==============  ========  ========  =========  ========  ===  ==========  ===========================
R01  detailed placement           cb99233 (tree)  +164.7    0         n/a        n/a       n/a  8,960       ``r01_first_synthesis.rst``
R02  routed, sign-off timing      87fcfb2 (tree)  +162.2    0         +11.3      0         0    10,919      ``r02_first_route.rst``
R03  full sign-off                7809d07 (tree)  +140.1    0         +13.0      34        0    11,085      ``r03_first_signoff.rst``
R04  mutants                      057225e         n/a       n/a       n/a        n/a       n/a  n/a         ``r04_mutants.rst``
R05  landing checks, clean clone  c57e932         n/a       n/a       n/a        n/a       n/a  n/a         ``r05_landing_checks.rst``
R06  full sign-off, SIGNOFF PASS  efd2d41         +176.4    0         +13.1      21        0    11,141      ``r06_signoff_pass.rst``
R07  own checks                   efd2d41         n/a       n/a       n/a        n/a       n/a  n/a         ``r07_own_checks.rst``
R08  stack route, sign-off part   83aae72         n/a       n/a       n/a        n/a       n/a  n/a         ``r08_stack_first_layout.rst``
R09  full sign-off, SIGNOFF PASS  fc31f71 (tree)  +189.1    0         +13.1      44        0    11,168      ``r09_block_scan_gate.rst``
R10  stack, full sign-off         90c8f83 (tree)  +124.1    0         +19.9      n/a       0    24 (stack)  ``r10_stack_signoff.rst``
R11  own checks, both levels      90c8f83 (tree)  n/a       n/a       n/a        n/a       n/a  n/a         ``r11_own_checks.rst``
R12  stack bench and mutants      347c723         n/a       n/a       n/a        n/a       n/a  n/a         ``r12_stack_mutants.rst``
R13  stack port buffers, signoff  928246a (tree)  +133.6    0         +25.1      n/a       0    n/a         ``r13_stack_port_buffers.rst``
R14  full sign-off, SIGNOFF PASS  dbad41c (tree)  +189.1    0         +13.1      44        0    11,168      ``r14_signoff_block_stack_ir.rst``
R15  block east column, views     f51ec09         +199.3    0         +13.5      9         n/a  11,027      ``r15_block_east_column.rst``
R16  make signoff, clean clone    c715fcb         +199.2    0         +13.0      n/a       0    11,027      ``r16_clean_signoff.rst``
R17  make signoff, release cand.  947e583         +199.2    0         +13.0      n/a       0    11,027      ``r17_clean_signoff.rst``
R18  release runs, both levels    947e583         +199.2    0         +13.0      n/a       0    11,027      ``r18_release.rst``
R19  idle watch, mutant probes    20f16ba (tree)  n/a       n/a       n/a        n/a       n/a  n/a         ``r19_idle_watch.rst``
R20  make signoff, uninterrupted  cd7d510         +199.2    0         +13.0      n/a       0    11,027      ``r20_clean_signoff.rst``
R21  release 1.1 ECO and checks   4f47b41 (tree)  +197.1    0         +13.0      n/a       0    11,062      ``r21_release_1_1_eco.rst``
R22  release 1.1, release bars    2d776bb         +197.1    0         +13.0      n/a       0    11,062      ``r22_release_1_1.rst``
R23  release 1.1 on record        d25c81e         +197.1    0         +13.0      n/a       0    11,062      ``r23_release_1_1_record.rst``
R24  speed grade 1200 at 833 ps   d7b1a11 (tree)  +46.9     0         +13.1      20        0    11,173      ``r24_grade_1200.rst``
R25  release 1.2, 900 MHz grade   50eb824         +197.1    0         +13.0      n/a       0    11,062      ``r25_release_1_2_900.rst``
R26  release 1.2, 1200 grade      50eb824         +46.9     0         +13.1      n/a       0    11,173      ``r26_release_1_2_1200.rst``
R27  1200 stack, whole sign-off   50eb824 (tree)  +80.0     0         +24.7      n/a       0    n/a         ``r27_stack_1200_whole.rst``
R28  power split, R26 layout      d421e0f (tree)  +46.9     0         +13.1      n/a       0    11,173      ``r28_power_split_1200.rst``
R29  leaf gate trials, 1200       3596eab (tree)  +43.9     0         +12.2      9         0    10,763      ``r29_leaf_gates_1200.rst``
R30  grid below M7, 1200          d421e0f (tree)  +44.7     0         +13.2      35        0    n/a         ``r30_grid_1200.rst``
R31  1200 rebuilt, --record       7bb1d66         +58.0     0         +12.5      n/a       0    10,848      ``r31_record_1200.rst``
R32  1200 whole, stack again      558af29         +58.0     0         +12.5      n/a       0    10,848      ``r32_whole_1200.rst``
R33  900 whole, stack ir again    7ac369e         +197.1    0         +13.0      n/a       0    11,062      ``r33_whole_900.rst``
===  ===========================  ==============  ========  ========  =========  ========  ===  ==========  ===========================

Overflow counts tracks over the derated global-route capacity at the end of
global routing; in these runs no gcell edge was short of real tracks, and
detailed routing ended clean. R10's slack is the stack's own: the copies
timed by the block's views, with the hops between them, in both modes.
"(tree)" marks a run made on the working tree while that commit was the
newest, before later edits of the same files were committed.
