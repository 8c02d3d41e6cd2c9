.. ============================================================================
.. r13_signoff_clean.rst   make signoff from a clean checkout
.. ============================================================================

=====================================
R13 make signoff from a clean checkout
=====================================

1 Run
=====

``make signoff NUM_CORES=8 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` in a
fresh clone of commit ``f8cbc4e`` with an empty build folder, in one piece:
every stage from synthesis to GDS, the whole sign-off run in both modes at
every corner, and then the own checks. Detailed routing stopped after the
five iterations that ``flow/route.mk`` allowed at that commit, and antenna
repair after it was left out. The command took 2 h 1 min and ended with
exit status 2, since checks fail. Its stages and times are listed below.

.. list-table:: Stages of R13
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 4 min
     - 48,136 cells
   * - Floorplan
     - 1 min
     - as R10
   * - Placement
     - 22 min
     - padding of two sites in global and one in detailed placement
   * - Clock trees
     - 2 min
     - setup +0.15 ns, hold +0.05 ns in the flow (placement parasitics)
   * - Global routing and repair
     - 6 min
     - 0 overflow, 66 buffers and 3 hold buffers, 19 antenna nets left
   * - Detailed routing
     - 27 min at 8 threads
     - 33,233, 14,011, 12,193, 1,429 and 246 violations in iterations 0 to 4
   * - Fill, final report, GDS
     - 5 min
     - ``6_final.odb``, ``6_final.gds``
   * - Sign-off run
     - 43 min at 12 jobs, reniced beside R14
     - ``SIGNOFF FAIL``, 19 passed
   * - Own checks
     - 10 min
     - see section 3

2 Sign-off
==========

Against R10, setup at ss went from -2.606 to -0.118 ns (4 of 14,267
endpoints), functional hold passes at every corner, and the IR analysis ran
(0.996% drop, 17.9 mV). The checks that did not pass are listed below.

.. list-table:: Sign-off misses of R13
   :header-rows: 1

   * - Check
     - Result
   * - crossings, grid, ir, record
     - fail only on pending rows that nothing fails under any more (the
       reset synchroniser entry, the trunk cells' supply pins, the IR
       analysis, the record); the rows were removed
   * - slack
     - setup -0.118 ns at ss (u_tracker.step[0] to u_tracker.tau_next[28]);
       shift-mode output hold at host_rdata -0.445 / -0.308 / -0.218 ns at
       ss / tt / ff (20 to 30 of 138 endpoints)
   * - clocks
     - port skew of clk_core 0.771 ns against 0.5 ns at ss
       (u_writer.wr_en[0]); clock-pin slew at tt up to 787 ps at the lockup
       latch scan_lockup_7_1 (110 of 6,475 pins over 150 ps); port skew of
       clk_scan in shift 1.585 ns against 1.2 ns (host_rdata registers
       1.59 ns before the mean)
   * - electrical
     - 423 pins over the 1.5 ns slew at ss (worst 2.26 ns at antenna
       diodes), 46 over the capacitance limit at ss (worst 299 fF) and 7 at
       the table SRAM's dout1 pins at tt
   * - antenna
     - 143 nets over the rules (no repair after detailed routing)
   * - routing
     - 235 markers of the router's checker (met1 spacing and shorts)
   * - lvs
     - 16 shorts, one of them to VSS, at the routing markers
   * - drc
     - 109 markers of the kit's deck (92 of m1.2, 8 of m2.2, 6 of m1.1, 2
       of ct.2, 1 of m1.7), density not checked

Power is 125.7 mW at tt with the bench's activity (an estimate: the SRAMs'
views are typical only). The signed-off figures went to ``runs/signoff.csv``
of the run's clone, which was not committed, since R14 followed.

3 Own checks
============

The own checks read sign-off's SPEF of each corner.

.. list-table:: Own checks of R13
   :header-rows: 1

   * - Check
     - Result
   * - utilization
     - PASS
   * - clock_tree
     - FAIL: clk_core 2.81 to 4.44 ns (mean 3.95), skew 1.63 ns; clk_smp
       2.19 to 3.70 ns, skew 1.51 ns; both 2.25 ns. Trunk of clk_core
       1.194 to 1.203 ns, tap to leaf 1.13 to 2.76 ns
   * - hold
     - FAIL in shift only (host_rdata, as sign-off); func +0.302 / +0.110 /
       +0.032 ns at ss / tt / ff; hold cells 0.26% of the cell area
   * - clock_slew
     - PASS (no SDC limit on clock-path slew, so nothing is measured)
   * - fourstate, check-floorplan
     - PASS (50 of 50)
   * - scan
     - PASS: 40 of 40 chain shifts through 6,473 scan flops, each reset
       asserted in turn (386 s)

4 Causes and fixes
==================

Detailed routing was still falling fast when the iteration limit stopped
it, so the limit is raised to 30 iterations and antenna repair after
detailed routing is back (``flow/route.mk``). The shift-mode misses at the
host outputs come from the shallow clk_host tree, whose registers arrive
1.59 ns before the mean of all clk_scan registers: ``flow/cts.mk`` puts a
chain of five feed cells ahead of its trunk, and ``constraints/flow.sdc``
holds the host outputs for the measured gap between the clk_core and
clk_host trees plus 0.8 ns. The diodes that antenna repair adds after the
repair at global routing broke the slew limit, so that repair now aims 50%
below the slew limit and 20% below the capacitance limit. All of this went
into R14.
