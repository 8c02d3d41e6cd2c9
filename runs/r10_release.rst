.. ============================================================================
.. r10_release.rst         First full pass from an empty build folder
.. ============================================================================

=====================================
R10 First full pass
=====================================

1 Run
=====

``make gds NUM_CORES=8`` in a clean clone with an empty build folder.
Synthesis was made on commit ``8902fa4``, the floorplan on ``6d53fb7`` and
placement and the clock trees on ``9ce5c40``. The commits in between change
nothing that those stages read (the clock settings moved from
``flow/config.mk`` to ``flow/cts.mk``), so the stages were kept and their
stamps carried over. Global routing was made on ``0ff3bd6``. Detailed
routing was run with ``DETAILED_ROUTE_END_ITERATION=1`` and
``SKIP_ANTENNA_REPAIR_POST_DRT=1`` on the command line at 12 threads, so that
a routed database existed for a whole sign-off run. It ends with its
violations in place.

2 Stages
========

The stages are listed below with their times.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 4 min
     - 48,143 cells, 438,573 um2
   * - Floorplan
     - 1 min
     - 46.00%, die 4,999.28 x 1,000.96 um, macro tops 0.5 um above the gcell grid
   * - Placement
     - 18 min
     - 49,588 cells; floorplan check 50 of 50; ``signoff --early`` passes
   * - Clock trees
     - 2 min
     - setup +0.19 ns and hold +0.05 ns in the flow (placement parasitics)
   * - Global routing
     - 11 min
     - 0 overflow; 9 antenna violations left of 881
   * - Detailed routing
     - 25 min at 12 threads
     - 22,592 violations after two iterations, no antenna repair
   * - Fill, final report, GDS
     - 5 min
     - ``6_final.odb``, ``6_final.gds``, ``6_final.spef``

5 Sign-off
==========

``signoff run signoff/hawkweed_csu.toml -D work=build/flow -j 11`` on the
result. The checks and their results are listed below.

.. list-table:: Sign-off checks on R10
   :header-rows: 1

   * - Check
     - Result
     - Items
   * - frozen
     - N/A
     - the configuration freezes nothing
   * - rebuilt
     - N/A
     - no [[rebuilt]] view is listed
   * - lock
     - PASS
     - 2 of 2 items passed
   * - design
     - PASS
     - 14 of 14 items passed
   * - size
     - PASS
     - 2 of 2 items passed
   * - structure
     - PASS
     - 7 of 7 items passed
   * - bench
     - PASS
     - 15 of 15 items passed
   * - equiv
     - PASS
     - 6 of 6 items passed
   * - crossings
     - FAIL
     - 5 of 6 items passed
   * - coverage
     - PASS
     - 3 of 3 items passed
   * - grid
     - FAIL
     - 6 of 7 items passed
   * - placement
     - PASS
     - 4 of 4 items passed
   * - parasitics
     - PASS
     - 3 of 3 items passed
   * - electrical
     - FAIL
     - 7 of 19 items passed
   * - antenna
     - FAIL
     - 0 of 1 items passed
   * - slack
     - FAIL
     - 26 of 36 items passed
   * - corners
     - PASS
     - 12 of 12 items passed
   * - macros
     - PASS
     - 11 of 11 items passed
   * - exceptions
     - PASS
     - 3 of 3 items passed
   * - constrained
     - PASS
     - 19 of 19 items passed
   * - clocks
     - FAIL
     - 11 of 16 items passed
   * - sdc
     - PASS
     - 25 of 25 items passed
   * - power
     - PASS
     - 5 of 5 items passed
   * - ir
     - ERROR
     - 0 of 1 items passed
   * - gatesim
     - PASS
     - 18 of 18 items passed
   * - routing
     - FAIL
     - 4 of 17 items passed
   * - rtl
     - PASS
     - 6 of 6 items passed
   * - mutants
     - PASS
     - 2 of 2 items passed

LVS extracted 1,361 shorts (VDD with VSS among them) from the unfinished
route. The kit's DRC deck: 6,738 markers (4,968 of m1.2, 810 of m2.2, 740 of m3.2), density not checked.

The run ended with ``SIGNOFF FAIL`` (19 passed; failed: crossings, grid,
routing, antenna, ir, drc, lvs, slack, clocks, electrical, record), in 44
minutes at 11 jobs. The pending list was not in the checkout of the run.

The own checks (``make own-checks`` with the flow's OpenRCX SPEF for all
three corners) gave: utilization, clock slew (no limit set), four-state
reset, floorplan check and the scan shift simulation (40 of 40 chain
shifts, 448 s) pass. The clock-tree check fails (insertion 4.95 ns on
clk_core and 3.58 ns on clk_smp, skew 2.14 and 0.69 ns), and so does hold
(-0.448 ns at tt in func, -0.521 ns in shift). Hold buffers take 0.24% of
the standard-cell area.

.. table:: Clock stages of R10 at ss (own check, routed)

   ======================  ======  ==================  ==================
   Stage                   Budget  clk_core            clk_smp
   ======================  ======  ==================  ==================
   Input and clock mux     0.5 ns  0.46 ns             0.47 ns
   Trunk                   1.1 ns  1.27 to 1.78 ns     1.21 to 1.67 ns
   Tap to leaf             1.3 ns  0.99 to 2.71 ns     1.03 to 1.89 ns
   Insertion (limit 3.5)   2.9 ns  2.81 to 4.95 ns     2.88 to 3.58 ns
   ======================  ======  ==================  ==================

6 Causes and next steps
=======================

The router's markers lie where the placement is densest, in the lanes, the
center and the front end, while the west half of the north band stays
nearly empty. A lower local density there and the routing adjustments of
met1 are the next experiment, to be judged on the router's first
iterations. The 24 trunk cells lost their supply connections because
``global_connect`` leaves dont_touch cells alone, which also stopped the IR
analysis; the flow now connects them before they are marked. Repair after
global routing was switched off while global routing overflowed; with no
overflow now it can return, and an ECO round (``make eco``) can follow.


3 Global routing
================

With the macro top edges 0.5 um above the gcell grid, global routing ended
without overflow (0 of 1,960,591 tracks, 22.6% used). The same placement with
the edges 0.8 um above the grid ended with 41 to 67 (R07, R09). Antenna
repair after global routing left 9 violations of 881.

4 Detailed routing
==================

The first attempt ran the flow's default of up to 64 iterations at 8
threads and was stopped in the fourth, because it did not converge.

.. list-table:: Violations by iteration
   :header-rows: 1

   * - Iteration
     - Violations
     - Time at 8 threads
   * - 0
     - 40,607
     - 12 min 39 s
   * - 1
     - 22,592
     - about 12 min
   * - 2
     - 21,390
     - 15 min 30 s
   * - 3
     - 17,384 at half of the design
     - stopped

Most of them are met1 shorts and spacing (13,319 and 4,797 after iteration
2), as the report below gives.

::

   Viol/Layer        mcon   met1    via   met2   met3   met4
   Cut Spacing         71      0      1      0      0      0
   Metal Spacing        0   4797      0    680    775      2
   Min Hole             0      3      0      0      0      0
   Recheck              0      6      0      6      0      0
   Short                0  13319      1    896    800     33


