.. ============================================================================
.. r12_cts_local.rst       Local clock tree variants on a placed design
.. ============================================================================

=====================================
R12 Local clock tree variants
=====================================

1 Runs
======

Each variant is ``make cts NUM_CORES=3`` on the placed database of R10
(commit ``e8cef6f`` for the baseline), followed by
``scripts/signoff/clock_tree.tcl`` with placement parasitics
(``CSU_SPEF=estimate``). Setup and hold come from the clock stage's log and
are the worst over ss and ff. The clock-pin slew at tt was read with a
scratch script that counts register and macro clock pins over 150 ps. No
variant was routed, so every figure is an estimate and is compared only with
the baseline measured the same way. Estimates run lower than routed figures
(R10 baseline 4.32 ns here against 4.95 ns routed).

2 Results
=========

The variants and their figures at ss are listed below (insertion as min /
mean / max, skew within clk_core, then clk_smp).

.. list-table:: Variants
   :header-rows: 1

   * - Variant
     - Change
     - clk_core (ns)
     - Skew (ns)
     - clk_smp max / skew (ns)
     - Clock pins over 150 ps at tt
     - Setup / hold (ns)
   * - base
     - as committed
     - 2.656 / 3.924 / 4.323
     - 1.667
     - 3.469 / 1.072
     - 76 (worst 0.327 register, 0.425 SRAM)
     - +0.19 / +0.05
   * - gate8
     - gate copies grouped by 8 within 100 um
     - 2.654 / 3.903 / 4.255
     - 1.601
     - 3.469 / 1.072
     - 75 (0.460 SRAM)
     - +0.21 / +0.05
   * - leaf24_gate12
     - register groups of 24, gate groups of 12 within 150 um
     - 2.660 / 3.927 / 4.180
     - 1.520
     - 3.424 / 1.026
     - 78 (0.477 / 0.610)
     - +0.19 / +0.05
   * - split_trunk
     - as leaf24_gate12, a driver of its own for every trunk branch
     - 2.471 / 3.811 / 4.108
     - 1.637
     - 3.456 / 1.021
     - 78 (0.477 / 0.610)
     - +0.17 / +0.06
   * - split_l1
     - as split_trunk with one root cell beside the mux
     - 2.444 / 3.784 / 4.082
     - 1.638
     - 3.427 / 1.023
     - 78 (0.477 / 0.610)
     - +0.19 / +0.05
   * - taps_back
     - as base, trunk and tap cells moved back to their places after the tree builder
     - 2.704 / 3.914 / 4.261
     - 1.556
     - 3.474 / 1.068
     - not read
     - +0.12 / +0.05
   * - taps_back_16
     - as taps_back with 16 taps (``CSU_TRUNK_LEVELS=4``, 6 stages)
     - 2.900 / 3.939 / 4.215
     - 1.315
     - 3.364 / 0.778
     - not read
     - +0.21 / +0.05
   * - split_pad
     - split_trunk with clkbuf_8 chains ahead of the early sinks
     - 3.291 / 3.933 / 4.730
     - 1.439
     - 3.906 / 0.538
     - 601
     - +0.19 / +0.05
   * - split_pad2
     - as split_pad, 0.21 ns steps, groups within 100 um
     - 2.755 / 3.878 / 4.302
     - 1.548
     - 4.204 / 1.717
     - 214
     - +0.10 / +0.05

3 Causes
========

The best variant (split_l1) takes 0.24 ns off the latest clk_core sink but
leaves the skew at 1.64 ns and raises the worst SRAM clock-pin slew at tt
from 0.425 to 0.610 ns, so it was not taken into the flow. The reports show
four causes.

- The tree builder moves the tap inverters although they are dont_touch
  (tap_0 of clk_core from 622, 786 to 647, 401 um). The taps are still in
  place after ``repair_clock_inverters`` and have moved after
  ``clock_tree_synthesis``, so the level-1 to tap lengths range from 417 to
  854 um in place of the balanced 625 um.
- In R10 the global router took the east branch of the clk_core root net
  through the south band, with 717 um on met1 and 470 um on met2 (2,128 ohm
  and 0.51 pF in the SPEF against about 150 ohm for a plain segment). The
  root-to-east repeater then took 0.879 ns against 0.486 ns to the west, and
  taps 2 and 3 came 0.45 ns late. The root net of clk_smp shows the same
  (1,271 ohm).
- The tree builder treats the gate copies as macro sinks and groups them by
  4 within 1,366 um, so each leaf buffer drives four gates far apart (0.60 to
  0.67 ns). It halves a tree until each region holds fewer than 15 groups,
  which gave three levels at the densest tap (926 registers, 299 gate
  copies).
- The early sinks are the few on sparse taps (tap_0 of clk_core with 7
  sinks, clk_smp tap_2 with 37) and the SRAM clock pins one level up.
  Registers behind a gate copy arrive 0.3 to 0.5 ns after free ones, since
  the tree builder sees only the gate's clock pin.

Moving the trunk and tap cells back to the places that the trunk gave them
(variant taps_back, 18 cells moved) balances the trunk to 1.174 to 1.176 ns
from 1.169 to 1.205 ns and takes 0.11 ns off the clk_core skew. It was
taken into the flow after R13 and was judged at the clock stage only.

With the taps held, 16 taps (taps_back_16) lower the skew to 1.32 ns in
clk_core and 1.63 ns over both clocks, as the local trees lose a level
(1.66 ns mean in place of 2.27 ns) and the trunk gains 0.64 ns. Three
levels give an odd number of inverters and are refused by the trunk
script. The 16-tap trunk was not yet routed and is not in the flow.

Adding ``-balance_levels`` to the tree builder's arguments on top of
taps_back changed no figure.

Padding the early sinks with buffer chains was tried open loop and failed,
because each inserted chain changed the loads upstream. Closing the skew
needs delay balancing that times the tree after each insertion, the taps
held at their spine positions, and the trunk nets kept on met3 and met4.
Clock-pin slew at tt, hold at tt, shift mode, a changed buffer list and
``-sink_clustering_levels`` were not measured.
