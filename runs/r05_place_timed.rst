.. ============================================================================
.. r05_place_timed.rst     Placement with timing drive restored
.. ============================================================================

=====================================
R05 Placement at full size
=====================================

1 Run
=====

``make place WORK=work NUM_CORES=8`` on an export of commit ``237afdc``
(LANES = 3, R01c synthesis, two-cycle CORDIC, timing-driven global placement
at a density of 0.50, capture fences, scan enable buffered in
``repair_design``). The later commits up to the one named in the README
change no input of these stages. Timing was read at ss with placement
parasitics and ideal clocks by ``scripts/placed_paths.tcl``; the floorplan
and scan targets by ``make check-floorplan``.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - R03
     - R05
   * - Synthesized cells
     - 44,661
     - 48,143
   * - Placed cells (no taps)
     - 46,681
     - 49,552
   * - Utilization, floorplan / placed
     - 46.0% / not read
     - 46.00% / 48.44%
   * - Die
     - 4,995.60 x 1,000.96 um
     - 4,999.28 x 1,000.96 um
   * - clk_core WNS / TNS
     - -1.949 / -20.78 ns
     - +0.269 / 0 ns
   * - clk_smp worst slack
     - +7.87 ns
     - +5.84 ns
   * - clk_host worst slack
     - +6.86 ns
     - +6.33 ns
   * - Scan flops, chains
     - not read
     - 6,473 in 8 chains (809 to 810)
   * - Floorplan check
     - not run
     - 50 passed, 0 failed

The synthesized count grew from R03 by the DONT_USE of the enable flops
(a mux ahead of a plain flop) and the two-cycle CORDIC.

2 Named paths
=============

The worst setup path of each group is given below.

.. list-table:: Worst paths at ss
   :header-rows: 1

   * - Group
     - From
     - To
     - Slack
   * - Tracker (worst of the design)
     - ``u_tracker.step[0]``
     - ``u_tracker.sigma_next[28]``
     - +0.269 ns
   * - Center stage
     - ``u_center.mix_sine[5]``
     - ``u_center.mult_i_sine.sum_row[20]``
     - +1.624 ns
   * - Lanes
     - ``lane[0].u_lane/operand_sine[5]``
     - ``lane[0].u_lane/mult_q_sine.sum_row[16]``
     - +1.772 ns
   * - Macro reads (from the falling edge)
     - ``u_buffer.u_sb3.sram/dout1[26]``
     - ``u_buffer.u_sb3.rdata1[26]``
     - +1.453 ns
   * - clk_smp to clk_core
     - ``u_smp_reset.stage2``
     - ``u_smp_state.stage1``
     - +9.112 ns
   * - clk_core to clk_smp
     - ``u_regs.fe_config[11]``
     - ``u_frontend.rotate_smp[7]``
     - +7.730 ns

The center and lane paths end in the carry-save registers of the Booth
multipliers, as planned. The macro read of ``sb3`` passes 11 repeaters
(3.4 ns) between ``dout1[26]`` and its capture register, so that register
does not sit within 50 um of the pin as the plan asks. The fence of the
capture registers is still to be checked against the pins of port 1; the
path meets timing with 1.45 ns to spare, and the SRAM figure rests on the
typical-only model (estimate).

3 Floorplan check on a bad input
================================

A copy of the R05 database with ``sb0`` turned to MX failed the floorplan
check with exit code 1 and four misses, as it should:

.. code-block:: text

   FAIL  orientation/sb0: MX, wanted R0
   FAIL  row/sb0: top edge at 163.860 um (6.9 um grid + 0.8), inside the core: no
   FAIL  halos: 1461 rows or cells within 10 um of a macro
   FAIL  pin_access/sb0: 41 blocked of 123 pins
   check_floorplan: 46 passed, 4 failed

4 Not run
=========

Hold, the clock tree, routing and the other corners were not run. The
picture of this run is ``r05_placed.png`` (colours as in R03).
