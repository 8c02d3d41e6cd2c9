.. ============================================================================
.. r14_route_clean.rst     Detailed routing to zero violations
.. ============================================================================

=====================================
R14 Detailed routing to zero violations
=====================================

1 Run
=====

``make signoff NUM_CORES=7 SIGNOFF_CORES=10 SIGNOFF_ARGS=--record`` in a
clone of commit ``f3f83ab``, whose build folder took synthesis, floorplan
and placement from R13. The commits in between change a comment in
``flow/place.mk`` and nothing else that those stages read, so their stamps
were carried over. The run starts at the clock trees with the changes that
R13 called for:

- the trunk and tap cells go back to their places after the tree builder
  (runs/r12);
- five ``clkbuf_16`` cells ahead of the clk_host trunk, and the host outputs
  held in the flow for the gap between the clk_core and clk_host trees plus
  0.8 ns (1.240 ns at the clock stage);
- repair after global routing aims 50% below the slew limit and 20% below
  the capacitance limit, ahead of antenna repair;
- detailed routing may take 30 iterations, with antenna repair after it.

The stages and their times are listed below.

.. list-table:: Stages of R14
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Clock trees
     - 3 min
     - 26 trunk cells moved back; setup +0.13 ns, hold +0.05 ns in the flow
       (placement parasitics), 126 hold buffers
   * - Global routing and repair
     - 12 min
     - 0 overflow; repair of 2,933 slew and 89 capacitance misses (560
       buffers, 2,667 cells resized), 15 hold buffers, worst setup slack
       0.050 ns against a margin of 0.1 ns; 3,896 diodes, 9 antenna nets
       left
   * - Detailed routing
     - 55 min at 7 threads
     - 0 violations at iteration 8; two rounds of antenna repair (405 and 15
       diodes), each routed again to 0
   * - Fill, final report, GDS
     - 5 min
     - ``6_final.odb``, ``6_final.gds``

The router's violations in the first pass are given below against R13.

.. table:: Violations by iteration

   =========  ======  ======  ======  =====  ====  ===  ===  ===  ===
   Run        0       1       2       3      4     5    6    7    8
   =========  ======  ======  ======  =====  ====  ===  ===  ===  ===
   R13        33,233  14,011  12,193  1,429  246   -    -    -    -
   R14        32,977  13,334  11,910  1,267  273   70   17   17   0
   =========  ======  ======  ======  =====  ====  ===  ===  ===  ===

2 Sign-off
==========

The whole sign-off run took 45 minutes at 10 jobs and ended with
``SIGNOFF FAIL``. Routing (0 markers), LVS, the kit's DRC deck (density not
checked), antennas, slew and capacitance and the IR drop (0.999%, 18.0 mV)
are now clean, and hold passes in both modes at every corner. Nine checks
failed only on pending rows of commit ``f3f83ab`` that nothing failed under
any more. Those rows are removed. Two checks stay open, as listed below.

.. list-table:: Sign-off misses of R14
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -0.056 ns at ss on 5 of 14,185 endpoints
       (u_tracker.slope_turn to nco_freq0[32] and operand_a, scan_in[7] to
       a host_wdata_held scan input)
   * - clocks
     - port skew of clk_core 0.824 ns against 0.5 ns (u_writer.wr_en[0]);
       clock-pin slew at tt up to 576 ps at scan_lockup_7_1, 122 of 6,475
       pins over 150 ps (50 SRAM clock pins, 48 lane registers)

With the pending rows of commit ``4b66f58``, ``signoff run --only
crossings,grid,electrical,antenna,slack,clocks,record`` on R14's build passes
crossings, grid, electrical, antenna and record and leaves slack and clocks
open.

Against R13, the shift-mode port skew and the host outputs' hold now pass
(shift hold +0.275 / +0.105 / +0.032 ns at ss / tt / ff), and the slew
misses at the antenna diodes are gone. Power is 126.3 mW at tt with the
bench's activity (an estimate: the SRAMs' views are typical only). The run
wrote ``runs/signoff.csv``, which is committed.

3 Own checks
============

The own checks read sign-off's SPEF of each corner.

.. list-table:: Own checks of R14
   :header-rows: 1

   * - Check
     - Result
   * - utilization
     - PASS (46.00% at the floorplan, die equal to the frozen outline)
   * - clock_tree
     - FAIL: clk_core 2.87 to 4.47 ns (mean 3.96), skew 1.60 ns; clk_smp
       2.30 to 3.60 ns, skew 1.30 ns; both 2.17 ns. Trunk of clk_core 1.17
       to 1.23 ns, tap to leaf 1.21 to 2.77 ns
   * - hold
     - PASS in both modes at ss, tt and ff; hold cells 0.24% of the cell
       area
   * - clock_slew
     - PASS (no SDC limit on clock-path slew, so nothing is measured)
   * - fourstate, check-floorplan
     - PASS (50 of 50)
   * - scan
     - PASS: 40 of 40 chain shifts through 6,473 scan flops, each reset
       asserted in turn (404 s)

4 Next
======

The setup miss is small enough for an ECO round on the routed database,
which has not run on a clean route yet. The clock trees below the taps
remain the main miss (runs/r12).
