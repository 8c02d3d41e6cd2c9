.. ============================================================================
.. r22_clean_signoff.rst   Both releases from a clean checkout
.. ============================================================================

=====================================================
R22: both releases from a clean checkout
=====================================================

1 Run
=====

R22 builds and signs off both releases from a clean clone of ``50d5eae``
with an empty build folder, with the Makefile's own targets only:

.. list-table:: Calls of make in R22
   :header-rows: 1

   * - Call
     - Time (UTC)
     - What it did
   * - ``make -j2 signoff NUM_CORES=8 SIGNOFF_CORES=7``
     - 17:29 to 20:39
     - release 1.1 from synthesis to its repair round, its whole sign-off
       and own checks; beside them release 1.2's patched synthesis and
       edit; stopped after the edit
   * - ``make signoff-qualify NUM_CORES=14 SIGNOFF_CORES=14``
     - 20:39 to 23:34 (10,446 s, exit 0)
     - release 1.2's repair rounds, GDS, sign-off and own checks

The first call was stopped once release 1.1's own checks had written their
table and the edit had written its database, and the second call went on
from there with 14 threads, so that the run ends inside the working
session: at 8 threads the two repair rounds and release 1.2's sign-off
would have ended about an hour later (R20, R21). No file was changed
between the calls; the stamps of the first call's stages were kept, and
the second call started at release 1.2's first extraction. The threads
differ from R20 and R21 (8) from the first repair round on.

Sign-off reported its lock check as not applicable inside the clone, in
both runs, because the locked limits lie beside the project's own checkout
and not beside the clone, so nothing was compared there. ``signoff run ...
--only lock`` in the project's checkout, whose ``signoff/`` equals
``50d5eae``'s, passed for both configurations (2 of 2 and 1 of 1 items).

2 Stage times
=============

.. table:: Release 1.1 (first call, 8 threads, beside the sign-off of
   release 1.1 and the edit from 19:33 on)

   ============================  ==================================
   Stage                         Time
   ============================  ==================================
   synthesis (Yosys)             3.0 min
   global placement              16.0 min
   clock tree                    4.4 min
   global routing with balance   33.3 min
   detailed routing              46.3 min
   report, GDS                   5 min
   repair round (no change)      about 9 min with its extraction
   release 1.1 to its GDS        123 min (17:29 to 19:32)
   sign-off, 7 cores             46.6 min (2,796 s)
   own checks                    9 min
   ============================  ==================================

3 Release 1.1
=============

``SIGNOFF PASS hawkweed_csu: 30 passed; not applicable: lock, rebuilt,
levels, faults``, with its record check 18 of 18 items against
``runs/signoff.csv``. Every figure equals R18's: setup func +0.115 / +2.693
/ +3.685 ns and shift +16.08 / +17.48 / +18.08 ns at ss / tt / ff, hold func
+0.406 / +0.169 / +0.053 ns and shift +0.455 / +0.184 / +0.079 ns, 57,275
placed cells, 577,578 um2, 124.4 mW with the macros 81.3 mW, IR 0.983%
(17.69 mV), port skew 0.219 ns, clock-pin slew 122.4 ps (estimates where
they rest on the SRAMs' typical views). The repair round found nothing to
repair (setup +0.115 ns, hold +0.406 ns at ss before and after, 0 nets
rebuilt) and routed nothing.

.. table:: Own checks on release 1.1 (``build/signoff/own.txt``)

   ================  ======  =======================================================
   Check             Result  Last line
   ================  ======  =======================================================
   signoff           PASS    SIGNOFF PASS hawkweed_csu: 30 passed
   utilization       PASS    utilization: PASS
   clock_tree        PASS    clk_core 2.907 to 3.367 ns, skew 0.460 ns; clk_smp 3.040 to
                             3.351 ns, skew 0.311 ns
   hold              PASS    hold cells 0.06% (350 um2)
   fourstate         PASS    fourstate: PASS
   check-floorplan   PASS    51 passed, 0 failed
   scan              PASS    40 of 40 chain shifts, 6,473 flops
   ================  ======  =======================================================

4 Release 1.2
=============

.. table:: Release 1.2 stages

   ==================================  ======================================
   Stage                               Time
   ==================================  ======================================
   patched synthesis                   about 4 min (19:33 to 19:37)
   edit, 8 threads                     58.5 min (3,509 s; R20 65 min)
   extraction of the edit              178 s, 14 cores
   first repair round, 14 threads      75.6 min (4,534 s; R20 84 min at 8)
   extraction of the first round       236 s, 14 cores
   second repair round, 14 threads     25.5 min (1,527 s; R21 25 min at 8)
   report and GDS                      about 5 min
   ==================================  ======================================

The edit and both repair rounds repeated R20's and R21's runs: the same
GRT-0273 on ``clk_smp_tap_3_s_1_clk`` in the edit, the same detailed
routing violations after every iteration of every routing and antenna
round (35 iterations in the edit, 35 in the first round, 19 in the second), the same slack at the start of each round (the
second: -0.081 ns at ss on 3 endpoints, as R21) and the same 259 nets
rewired by the first round, although the rounds ran at 14 threads and
R20 and R21 at 8.

``SIGNOFF PASS hawkweed_csu_qualify: 30 passed; not applicable: lock,
rebuilt, levels, faults`` (2,811 s at 14 cores, 22:39 to 23:26), with its
record check 18 of 18 items against release 1.2's rows of
``runs/signoff.csv`` (R21). Every figure equals R21's: setup func +0.031 /
+2.597 / +3.623 ns and shift +16.02 / +17.47 / +18.07 ns at ss / tt / ff,
hold func +0.402 / +0.164 / +0.052 ns and shift +0.431 / +0.181 / +0.077
ns, 57,740 placed cells, 581,562 um2, 124.5 mW with the macros 81.3 mW, IR
0.984% (17.71 mV), port skew 0.233 ns, clock-pin slew 142.6 ps (estimates
where they rest on the SRAMs' typical views); the frozen check's change
list: 284 cells added, 13 resized, 6 moved, 0 removed, 2,347 nets
rerouted.

.. table:: Own checks on release 1.2 (``build/signoff/own_qualify.txt``)

   ================  ======  =======================================================
   Check             Result  Last line
   ================  ======  =======================================================
   signoff           PASS    SIGNOFF PASS hawkweed_csu_qualify: 30 passed
   utilization       PASS    utilization: PASS
   clock_tree        PASS    clk_core 2.926 to 3.402 ns, skew 0.476 ns; clk_smp 3.052 to
                             3.367 ns, skew 0.315 ns
   hold              PASS    hold: PASS
   fourstate         PASS    fourstate: PASS
   check-floorplan   PASS    51 passed, 0 failed
   scan              PASS    40 of 40 chain shifts, 6,506 flops
   ================  ======  =======================================================

``make views VIEWS_JOBS=6`` in the clone, started once the sign-off had
ended, built the hand-off views of release 1.2's database and read them
back in 128 s (``readback: PASS``, 13 items).

5 Not run, not checked
======================

- One uninterrupted call of ``make -j2 signoff``: R22 is two calls in one
  clone (section 1), 6 h 4 min from 17:29 to 23:34 in all.
- ``runs/signoff.csv`` was not renewed (no ``--record``); both record checks
  compared R22's figures with it and passed.
- The lock check inside the clone (section 1).
