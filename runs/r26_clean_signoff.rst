.. ============================================================================
.. r26_clean_signoff.rst   All three releases from a clean checkout
.. ============================================================================

=====================================================
R26: all three releases from a clean checkout
=====================================================

1 Run
=====

R26 builds and signs off releases 1.1, 1.2 and 1.3 from a clean clone of
commit ``f6617dd`` with an empty build folder, with the Makefile's own
targets only. The clone stands beside the project's checkout, so that
sign-off finds the locked limits and its lock check applies (R22's clone did
not, section 5).

.. list-table:: Calls of make in R26
   :header-rows: 1

   * - Call
     - Time (UTC, 2026-12-27)
     - What it did
   * - ``make -j3 signoff NUM_CORES=11 SIGNOFF_CORES=4``
     - from 06:38
     - release 1.1 from synthesis to its repair round, its whole sign-off
       and own checks; beside them release 1.2's patched synthesis, edit
       and repair rounds; release 1.2's sign-off and own checks beside the
       power stage of release 1.3; release 1.3's sign-off from 13:17
   * - ``make views VIEWS_JOBS=6``, then ``make view-sdc-selftest VIEWS_JOBS=6``
     - 14:45, again 14:52 to 14:54
     - release 1.3's hand-off views and their read-back (section 5); the
       clone was first moved to commit ``3c8d4cf``, which changes one
       Makefile line of the views alone

The thread counts are fixed for the whole call. Each release's sign-off
runs beside the build of the next (``signoff.mk``).

2 Release 1.1
=============

.. table:: Release 1.1 stages (11 threads; from 09:22 beside the build of
   release 1.2)

   ==============================  ==================================
   Stage                           Time (from the logs' times)
   ==============================  ==================================
   synthesis (Yosys)               7 min (06:38 to 06:45)
   floorplan, scan, macros, grid   1 min
   global placement                36 min (06:46 to 07:22)
   resizing, detailed placement    2 min
   clock tree                      7 min
   global routing with balance     49 min (07:31 to 08:20)
   detailed routing                44 min (08:20 to 09:04)
   fill, report, GDS               5 min
   repair round, report, GDS       9 min, with its extraction
   release 1.1 to its GDS          160 min (06:38 to 09:18)
   sign-off, 4 cores               52.5 min (3,149 s)
   own checks                      about 11 min
   ==============================  ==================================

``SIGNOFF PASS hawkweed_csu: 31 passed; not applicable: rebuilt, levels,
faults``. The lock check passed inside the clone. Every one of the report's
99 figures other than tool times equals R22's (compared by name and value),
so every figure equals R18's as well.

.. table:: Own checks on release 1.1 (``build/signoff/own.txt``)

   ================  ======  =======================================================
   Check             Result  Last line
   ================  ======  =======================================================
   signoff           PASS    SIGNOFF PASS hawkweed_csu: 31 passed
   utilization       PASS    utilization: PASS
   clock_tree        PASS    clk_core 2.907 to 3.367 ns, skew 0.460 ns; clk_smp 3.040 to
                             3.351 ns, skew 0.311 ns
   hold              PASS    hold cells 0.06% (350 um2)
   fourstate         PASS    fourstate: PASS
   check-floorplan   PASS    51 passed, 0 failed
   scan              PASS    40 of 40 chain shifts, 6,473 flops
   ================  ======  =======================================================

3 Release 1.2
=============

.. table:: Release 1.2 stages (11 threads, beside the sign-off of release
   1.1 until 10:50)

   ==================================  ======================================
   Stage                               Time
   ==================================  ======================================
   patched synthesis                   4 min (09:18 to 09:22)
   edit                                55 min (09:22 to 10:17)
   extraction of the edit              about 4 min
   first repair round                  74.9 min (4,492 s; R22 75.6 min at 14)
   extraction of the first round       about 4 min
   second repair round                 29.7 min (1,784 s; R22 25.5 min at 14)
   report and GDS                      5 min (12:09 to 12:14)
   sign-off, 4 cores                   65.3 min (3,918 s), beside release 1.3
   own checks                          about 14 min
   ==================================  ======================================

The edit and the rounds repeat R22's: the same ``GRT-0273`` in the edit,
the first round starting at -18.343 ns at ss (84 endpoints) and ending its
repair at +0.132 ns before routing, the same 259 nets rewired (11 of them
clock nets), and the second round starting at -0.081 ns at ss on 3
endpoints.

``SIGNOFF PASS hawkweed_csu_qualify: 31 passed; not applicable: rebuilt,
levels, faults``, with the lock check passed inside the clone. Every one of
the report's 99 figures other than tool times equals R22's, so they equal
R21's too. The databases are not equal byte for byte; their figures are.

.. table:: Own checks on release 1.2 (``build/signoff/own_qualify.txt``)

   ================  ======  =======================================================
   Check             Result  Last line
   ================  ======  =======================================================
   signoff           PASS    SIGNOFF PASS hawkweed_csu_qualify: 31 passed
   utilization       PASS    utilization: PASS
   clock_tree        PASS    clock_tree: PASS
   hold              PASS    hold: PASS
   fourstate         PASS    fourstate: PASS
   check-floorplan   PASS    51 passed, 0 failed
   scan              PASS    40 of 40 chain shifts, 6,506 flops
   ================  ======  =======================================================

4 Release 1.3
=============

.. table:: Release 1.3 stages (11 threads, beside the sign-off of release
   1.2)

   ==================================  ======================================
   Stage                               Time
   ==================================  ======================================
   sign-off's parasitics and power     from 12:14, on release 1.2's database
   recovery session                    38.2 min (2,293 s; R25 3,176 s at 8)
   extraction of the result            about 4 min
   repair round                        7.1 min (428 s; R25 638 s at 8)
   comparison, report and GDS          to 13:16
   ==================================  ======================================

The stage repeats R25's line for line: 10,106 cells with a smaller master,
41 left out beside held metal, 2,683 tried and 1,924 resized, 3,716 nets
rewired, four antenna rounds; on sign-off's extraction one endpoint at
-0.009 ns at ss, which the repair round took to +0.125 ns with 19 nets
rewired. The trunk-rule comparison passed (``RULE NETS PASS: all 94 nets
with a non-default rule unchanged``). Release 1.3's sign-off ran from 13:17 to 14:19 (4 cores; drc 3,074 s):
``SIGNOFF OPEN hawkweed_csu_power (not signed off): 30 passed; open: goals;
not applicable: rebuilt, levels, faults``. The lock check passed (2 of 2
items), the record check passed, and goals holds only the listed power goal
(42.61 mW of standard cells against 38.866 mW). Every one of the report's
100 figures other than tool times equals R25's, the frozen change list
included. Release 1.3's own checks then gave utilization, clock_tree,
hold, fourstate, check-floorplan (51 of 51) and scan (40 of 40 chain
shifts, 6,506 flops) PASS, with clk_core 2.925 to 3.401 ns, skew 0.476 ns,
and clk_smp 3.041 to 3.372 ns, skew 0.330 ns, as R25. The own table's
signoff row reads FAIL, because it passes only on SIGNOFF PASS, so the one
call of make ended with exit status 2 at 14:30:49 after 28,346 s (7 h 52
min), on that row alone.

5 Hand-off views of release 1.3
===============================

The first ``make views VIEWS_JOBS=6`` in the clone (14:45) stopped after
1 min 50 s: every Liberty write failed with ``cannot write file
build/handoff/lib/...``, because the rule of the timing models made the
``sdc`` folder but not ``lib``; R25 had not met this, since its build
folder held the folder from earlier views. Commit ``3c8d4cf`` makes the
rule create its own folder. The clone was moved to that commit (a fast
forward; no flow or sign-off input changed) and the same call was made
again at 14:52. It built every view from R26's release 1.3 database in
1 min 47 s and read them back: ``readback: PASS`` (LEF with both
netlists, six Liberty models, GDS, the stand-alone constraints, output
order across corners, database and GDS named in sign-off's report).

.. table:: Stand-alone constraints against sign-off's slack, R26 release 1.3
   (``scripts/views/readback_sdc.py``; ns)

   =====  ============  =======  =========  =========  ==========
   Mode   Corner        Check    Hand-off   Sign-off   Difference
   =====  ============  =======  =========  =========  ==========
   func   ss_100C_1v60  setup     0.125016   0.125016   +0.000000
   func   ss_100C_1v60  hold      0.421854   0.421853   +0.000001
   func   tt_025C_1v80  setup     2.496276   2.496276   +0.000000
   func   tt_025C_1v80  hold      0.158585   0.158586   -0.000001
   func   ff_n40C_1v95  setup     3.535629   3.535629   +0.000000
   func   ff_n40C_1v95  hold      0.052108   0.052109   -0.000001
   shift  ss_100C_1v60  setup    16.022009  16.022009   +0.000000
   shift  ss_100C_1v60  hold      0.432977   0.432977   +0.000000
   shift  tt_025C_1v80  setup    17.470596  17.470596   +0.000000
   shift  tt_025C_1v80  hold      0.176409   0.176409   +0.000000
   shift  ff_n40C_1v95  setup    18.067376  18.067375   +0.000001
   shift  ff_n40C_1v95  hold      0.072727   0.072727   +0.000000
   =====  ============  =======  =========  =========  ==========

Slack through each port agrees within 0.000004 ns (311 ports in func, 313
in shift). ``make view-sdc-selftest`` then passed: the unchanged file
passes, and the comparison fails against another corner's figures, with
one port's ``-min`` input delay lowered by 0.1 ns, with a line naming a
port that the netlist lacks, and with the file missing.

Against R25's views (``sha256sum`` of each file): the LEF, both netlists
and all six Liberty models are the same bytes. The constraints and SPEF
differ only in the database hash in their header and in the SPEF's date
line. The GDS files differ in 3,306 bytes, the first of them in the
library's date field; the count fits the date fields of the library and
its 550 cell records, which were not read one by one. KLayout's
``LayoutDiff`` found no difference in cells, instances or shapes.

6 Not run, not checked
======================

- ``runs/signoff.csv`` is not renewed (no ``--record``); the record check
  compares R26's figures with it.
- R22's clone stood inside the build cache, where sign-off reported its
  lock check as not applicable; R26's clone stands beside the checkout.
