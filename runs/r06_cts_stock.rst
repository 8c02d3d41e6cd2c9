.. ============================================================================
.. r06_cts_stock.rst       Stock clock tree on the R05 placement
.. ============================================================================

=====================================
R06 Stock clock tree
=====================================

1 Run
=====

``make cts WORK=work NUM_CORES=4`` on the R05 database (commit ``237afdc``),
with the stock tree builder and the project's ``flow/post_cts.tcl`` (the SDC
read again after ``clock_tree_built``, timing and hold repair). Timing was
read on ``4_cts.odb`` with propagated clocks and placement parasitics, one
corner per session. The run was made to measure the stock tree against the
plan's budgets before the balanced trunk of review finding R1 is written.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - ss (1.60 V, 100 C)
     - ff (1.95 V, -40 C)
     - Limit
   * - clk_core insertion, min to max
     - 4.127 to 5.986 ns
     - 1.606 to 2.572 ns
     - 3.5 ns at ss
   * - clk_core skew
     - 1.859 ns
     - 0.966 ns
     - 0.6 ns
   * - Setup WNS, all clocks
     - -0.610 ns
     - +3.167 ns
     - 0
   * - Hold WNS, all clocks
     - +0.161 ns
     - +0.050 ns
     - 0
   * - Hold buffers inserted
     - 359 (256 endpoints)
     -
     - under 8% of cell area

2 Diagnosis
===========

The stock builder makes a separate tree for each gated net (``lane_clk``,
``center_clk``, ``tracker_clk``, ``peak_clk``, ``regs_clk``), one for the 19
macro clock pins and one for the 1,243 ungated registers, and balances them
only coarsely. At ss the latest sinks (``u_buffer.u_sb1.rdata1``, 5.99 ns) are
the capture registers at the west end of the strip, about 2.5 mm from
the mid-north root, as finding R1 predicted for a plain trunk. The insertion
delay and the skew both miss the specification by a wide margin, so the
balanced binary trunk of the floorplan document is needed before routing.
These figures were read by a session script, not by ``make signoff``, and
the SRAM figures rest on typical-only models (estimates).
