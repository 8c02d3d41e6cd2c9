.. ============================================================================
.. r08_cts_trunk.rst       Balanced clock trunks on the R05 placement
.. ============================================================================

=====================================
R08 Balanced clock trunks
=====================================

1 Runs
======

Each variant below is ``make do-cts`` on the placed database of R05 (commit
``237afdc``), with ``flow/clock_tree.tcl`` ahead of the tree builder and
``flow/post_cts.tcl`` after it (timing and hold repair at ss and ff with
placement parasitics). Insertion was read at ss (1.60 V, 100 C) on
``4_cts.odb`` with propagated clocks, placement parasitics and the SDC's 5%
derate, as the latest rising arrival at any register, latch or macro clock
pin. The last three rows were read with ``scripts/signoff/clock_tree.tcl``.

.. list-table:: Variants
   :header-rows: 1

   * - Variant
     - Trunk
     - Clock gates
     - clk_core max (ns)
     - clk_smp max (ns)
   * - a
     - clkbuf_16, 8 taps, repeater every 1,000 um
     - one gate per group, its net built by the tree builder
     - 6.61
     - 4.59
   * - b
     - as a
     - copies of at most 20 registers
     - 5.26
     - 4.59
   * - c
     - clkinv_16, 8 taps
     - copies of at most 16 registers within 60 um
     - 5.19
     - 4.65
   * - d
     - clkinv_16, kept from the tree builder, tap buffers
     - as c, moved up past the leaf buffer
     - 4.48
     - 3.81
   * - e
     - clkinv_16 taps too, repeater every 1,500 um
     - as c
     - 4.31
     - 3.85
   * - f
     - as e
     - as d
     - 4.50
     - 3.85
   * - g
     - as e
     - copies of at most 24 within 80 um, leaves of 24 within 150 um
     - 4.48
     - 3.59
   * - h
     - 4 taps, repeater every 1,000 um
     - as g
     - 4.27
     - 3.42
   * - i
     - as h
     - as g, leaves of 30 within 200 um
     - 4.27
     - 3.54
   * - j
     - as h
     - as g, moved up
     - 4.44
     - 3.42
   * - k
     - as h
     - copies of 16 within 60 um, leaves of 20 within 50 um
     - 4.28
     - 3.63
   * - l
     - as h, with clk_host on a trunk and clk_scan buffered to the muxes
     - as g
     - 4.27
     - 3.42
   * - m
     - as l
     - as g, macro sinks clustered as registers
     - 4.25
     - 3.42
   * - n
     - as l
     - as g, leaves of 40 within 250 um
     - 4.32
     - 3.43
   * - o
     - as l, 16 taps (6 stages)
     - as g
     - 4.25
     - 3.35
   * - p
     - as l
     - copies of 12 within 60 um, leaves of 12 within 100 um
     - 4.28
     - 3.55
   * - q
     - as l
     - copies of 16 within 60 um, leaves of 16 within 100 um
     - 4.28
     - 3.50

2 Causes and fixes
==================

A clkbuf_16 at ss takes 0.48 to 0.64 ns on a trunk branch of 0.2 to 0.3 pF,
so variant a spent 2.7 to 3.1 ns from the mux to a tap. Inverters (clkinv_16,
0.21 ns at 0.1 pF and 0.35 ns at 0.3 pF) halved that, but the tree builder's
``repair_clock_inverters`` clones every clock inverter next to its loads and
left the mux driving 0.3 pF (variant c). The trunk cells are now marked
``dont_touch`` before the tree builder runs, which keeps them whole.

A single clock gate per group put the gate and a full tree of its own below
the tap. The gates are now copied for each cluster of registers and placed
among them. Moving each copy up past its leaf buffer (d, f, j) overloaded the
net above and was slower. Deleting the leaf buffers left without loads in the
same session as the tree builder stopped repair with ORD-2018, so that step
was dropped.

Four taps (h) beat eight (g), since one trunk stage less costs less than the
larger local trees add. Sixteen taps (o) took 0.6 ns off the local trees and
added as much to the trunk. Variant l was kept. Its stage delays are given below.

.. list-table:: Stages of variant l at ss (placement parasitics)
   :header-rows: 1

   * - Stage
     - Budget (ns)
     - clk_core (ns)
     - clk_smp (ns)
   * - Input and clock mux
     - 0.5
     - 0.47
     - 0.47
   * - Trunk to the tap output
     - 1.1
     - 1.17 to 1.30
     - 1.08 to 1.16
   * - Tap, local tree, gate and leaf
     - 1.3
     - 1.24 to 2.57 (mean 2.18)
     - 0.68 to 1.86 (mean 1.68)
   * - Insertion
     - 2.9 (limit 3.5)
     - 3.01 to 4.27
     - 2.31 to 3.42

The tree below each tap has three levels of clkbuf_16 and the gate copy,
each 0.35 to 0.65 ns at ss, against the plan's 1.3 ns for that stage. Skew is
1.26 ns in clk_core, 1.11 ns in clk_smp and 1.95 ns over both, against 0.6 ns.
These misses stand open.

Read at tt (1.80 V, 25 C), 3,007 register and macro clock pins of variant l
had a slew over the 150 ps that sign-off allows, most of them behind gate
copies and leaves of 24 registers. With clusters of 16 (variant q) 109 pins
remain over it, among them the SRAM clock pins (up to 459 ps), and insertion
is unchanged. Variant q is the one kept.

3 Not checked
=============

The trunk has no non-default rule yet. No variant was routed.
