.. ============================================================================
.. releases.rst            Releases, sign-off history and CI of hawkweed_csu
.. ============================================================================

=====================================
Hawkweed-CSU releases
=====================================

1 Releases
==========

Hawkweed-CSU is released as one flat hard block in sky130hd. Release 1.1 is
the block as built from its frozen RTL, and every later release is an ECO on
the routed database of the one before, up to release 1.3. Release 1.4 is
built as a new run of the released flow on its patched RTL. Release 1.5 is
release 1.4's function and placement with release 2.0's clock structure
and is the hand-off. A release counts as signed off only when the installed
``signoff`` command reports SIGNOFF PASS for it. The releases are listed
below.

.. list-table:: Releases
   :header-rows: 1

   * - Release
     - Change
     - Commit
     - Sign-off run
     - State
   * - 1.1
     - first release
     - ``de6d0cc``
     - R18, again R20 (``0257cb8``) and R22 (``50d5eae``)
     - signed off
   * - 1.2
     - peak qualification, ECO on release 1.1's final database
     - ``ed52f23`` (R21), ``50d5eae`` (R22)
     - R21, again R22
     - signed off
   * - 1.3
     - power recovery, ECO on release 1.2's routed database
     - ``14a77cf`` (stage), ``49ac53c`` (sign-off)
     - R25
     - not signed off: power goal missed (listed), SIGNOFF OPEN
   * - 1.4
     - function mends, a new run of the released flow with two repair
       rounds
     - ``eco/mend/mend.patch``, flow and sign-off ``6c31d9b``, record
       ``325101c``
     - R31
     - signed off; power goal missed (listed, section 10)
   * - 1.5
     - release 1.4's function and placement with release 2.0's clock
       structure, two repair rounds
     - flow, sign-off and record ``f69784c``
     - R33
     - signed off, the hand-off; power goal missed by 0.707 mW (listed,
       section 11)

Release 1.1's RTL of commit ``6b24372`` is frozen, and with it the outline:
a die of 4,999.28 x 1,000.96 um (5,004,079 um2) and a core of 4,979.04 x
979.20 um (4,875,476 um2), from the 46% starting utilization and the 5:1
aspect (floorplan document). Release 1.2 changes the RTL only through
``eco/qualify/qualify.patch``, and release 1.4 through
``eco/mend/mend.patch`` applied after it. The block is one flat level, so flat timing
across a hierarchy does not apply, and sign-off times the whole layout in
one piece.

Figures that rest on the SRAMs' typical-only views (setup and hold through
an SRAM, power and IR drop) are estimates in every release.

Besides the releases, two causes are closed: that of the trunk-rule spacing
faults that a new router session marks (``runs/r19_trunk_rule_faults.rst``)
and that of the three trunk-rule nets that incremental global routing took
up in release 1.2 (``runs/r23_rule_net_hold.rst``).

2 Release 1.2
=============

2.1 Change and flow
-------------------

Release 1.2 adds the peak qualification of the specification, section 8.8
(``PEAK_MIN`` at 0x01A, ``WEAK_COUNT`` at 0x01B, ``STATUS[9]``), to release
1.1 as an ECO on release 1.1's final database. The RTL, model, testbench and
case changes are the patch ``eco/qualify/qualify.patch``, which make applies
to a copy of the repository (``make qualify-source``). ``flow/qualify.tcl``
adds the cells of the change to the routed database in one incremental
routing session. The unchanged repair round (``flow/eco.tcl``) then runs
twice, each time on sign-off's extraction of the database before it, and the
second round's repair is ``flow/qualify_repair.tcl`` (``make qualify``).
``signoff/hawkweed_csu_qualify.toml`` judges the result with the same locked
limits and a ``[frozen]`` table against release 1.1's final database, and
``make signoff`` runs the sign-off and own checks of both releases.

2.2 Sign-off
------------

Run R21 signed release 1.2 off on its final database with the scripts of
commit ``ed52f23`` (``runs/r21_release.rst``, ``runs/r21_signoff.txt``), and
every own check passed on it. Sign-off reported
``SIGNOFF PASS hawkweed_csu_qualify: 30 passed; not applicable: rebuilt,
levels, faults, record``. R21 built release 1.2's second repair round on
R20's edit and first round, in R20's clean clone (``runs/r20_release.rst``).
That run wrote release 1.2's figures to ``runs/signoff.csv`` (``--record``).
A second whole sign-off of the same database without ``--record`` gave
``SIGNOFF PASS hawkweed_csu_qualify: 31 passed; not applicable: rebuilt,
levels, faults``, with its record check at 18 of 18 items. The hand-off views
were built and read back, and the integration datasheet was updated from
R21.

Run R22 built both releases again from a clean clone of ``50d5eae`` with an
empty build folder, through make alone, and signed both off with
``SIGNOFF PASS hawkweed_csu: 30 passed`` and ``SIGNOFF PASS
hawkweed_csu_qualify: 30 passed``. Every own check passed on both databases,
the hand-off views of release 1.2 were built and read back, and every figure
of section 2.3 came out again (``runs/r22_clean_signoff.rst``).
``make -j2 signoff`` at 8 threads built release 1.1, signed it off and ran
release 1.2's edit. It was stopped after the edit and continued by
``make signoff-qualify`` at 14 threads, so that the run ended inside the
working session (about 6 hours in all). The edit and both repair rounds
repeated the routing of R20 and R21 iteration for iteration. Inside the
clone, sign-off reported its lock check as not applicable, because the locked
limits lie beside the project's own checkout and not beside the clone. The
lock check in the project's checkout passed for both configurations.

2.3 Results against release 1.1
-------------------------------

The results of release 1.2 (R21, equal in R22) are compared below with
those of release 1.1 (R18). Limits are the specification's, at ss unless a
corner is named.

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1

   * - Item
     - Limit
     - Release 1.2 (R21)
     - Release 1.1 (R18)
     - Source
   * - Chirp processing time / tracker latency
     - 5,120 / 960 cycles
     - 4,193 / 73 cycles
     - 4,193 / 73
     - sign-off bench (11 runs, 2 new)
   * - Line and branch coverage
     - 90%
     - 99.7% lines, 98.9% branches
     - 99.7%, 98.9%
     - sign-off coverage
   * - Mutants caught (all / control)
     - 26 of 30 / 14 of 20
     - 26 of 30 / 20 of 20
     - 26 of 30 / 20 of 20
     - sign-off mutants
   * - Equivalence with the patched RTL
     - pass
     - pass, 6 of 6 items
     - not applicable
     - sign-off equiv
   * - Frozen outline, pins and clock trees
     - unchanged but the 33 new registers
     - pass, 0 changes to each
     - not applicable
     - sign-off frozen
   * - Setup at ss / tt / ff, func
     - met
     - +0.031 / +2.597 / +3.623 ns
     - +0.115 / +2.693 / +3.685
     - sign-off slack
   * - Setup at ss / tt / ff, shift
     - met
     - +16.02 / +17.47 / +18.07 ns
     - +16.08 at ss
     - sign-off slack
   * - Hold at ss / tt / ff, func
     - met
     - +0.402 / +0.164 / +0.052 ns
     - +0.406 / +0.169 / +0.053
     - sign-off slack
   * - Hold at ss / tt / ff, shift
     - met
     - +0.431 / +0.181 / +0.077 ns
     - +0.455 / +0.184 / +0.079
     - sign-off slack
   * - Insertion delay at ss
     - 3.5 ns
     - clk_core 2.926 to 3.402 ns, clk_smp 3.052 to 3.367 ns
     - 2.907 to 3.367, 3.04 to 3.35
     - own clock-tree check
   * - Skew at ss
     - 0.6 ns
     - clk_core 0.476 ns, clk_smp 0.315 ns, both 0.476 ns
     - 0.460, 0.31, 0.460
     - own clock-tree check
   * - Port-register skew at ss, clock-pin slew at tt
     - 0.5 ns, 150 ps
     - port skew 0.225 ns on clk_core, 0.185 ns on clk_smp; clock-pin
       slew 142.6 ps
     - 0.22 ns, 122 ps
     - sign-off clocks
   * - Slew and capacitance
     - clean
     - clean
     - clean
     - sign-off electrical
   * - Hold buffers
     - under 8% of cell area
     - 0.06% (350 um2)
     - 0.06%
     - own hold check
   * - Placed cells, cell area
     - none
     - 57,740, 581,562 um2
     - 57,275, 577,578 um2
     - sign-off placement
   * - Synthesized cells
     - ceiling 76,000
     - 48,285
     - 48,136
     - sign-off size
   * - Power at tt (testbench activity)
     - none
     - 124.5 mW, macros 81.3 mW (estimate)
     - 124.4 mW
     - sign-off power
   * - Static IR drop
     - 3% per rail
     - 0.980% VDD, 0.984% VSS (17.7 mV)
     - 0.979%, 0.983%
     - sign-off ir
   * - Routing DRC, antennas, DRC (kit deck), LVS
     - clean
     - clean (density not checked)
     - clean
     - sign-off routing, antenna, drc, lvs
   * - Supply connection, macros, placement
     - pass
     - pass
     - pass
     - sign-off grid, macros, placement
   * - Gate-level bench, RTL check
     - pass
     - pass
     - pass
     - sign-off gatesim, rtl
   * - Scan shift through every chain
     - pass
     - 40 of 40 chain shifts, 6,506 flops (825 and 826 on chains 2 and 3)
     - 40 of 40, 6,473
     - own scan check
   * - Four-state reset simulation
     - pass
     - pass, ``STATUS``, ``PEAK_MIN`` and ``WEAK_COUNT`` 0 after reset
     - pass
     - own check
   * - Floorplan check, utilization
     - pass
     - 51 of 51, pass
     - 51 of 51, pass
     - own checks

The port-register skew of release 1.2 is that of mode func at ss (R21's
record, section 4). The worst port-register skew that R22's record gives,
0.233 ns, is that of clk_scan in mode shift, whose own limit is wider.

2.4 Power
---------

Power is taken at tt with the testbench workload's activity, from sign-off's
power check. Sign-off adds the specification's 8 mW to each macro's own
figure from its typical view. The clock-pin energy of that view does not
depend on the access, so the views' part is an estimate resting on
typical-only SRAM models. The three parts of release 1.2's power are given
below.

.. list-table:: Power of release 1.2 at tt (R22, equal to R21)
   :header-rows: 1

   * - Part
     - Power
     - What it is
   * - Standard cells
     - 43.18 mW
     - sign-off's ``power_mw`` (124.518) less its ``macro_power_mw`` (81.334)
   * - SRAM macros, fixed part
     - 56.0 mW
     - the specification's 8 mW for each of the seven macros
   * - SRAM macros, views' own figure
     - 25.33 mW
     - ``macro_power_mw`` less the fixed part, the clock-pin energy of the
       typical views, an estimate
   * - Total
     - 124.52 mW
     - sign-off's ``power_mw``, the sum of the three unrounded parts

``power_mw`` of R21 stands in ``runs/signoff.csv`` (124.518). The split into
``macro_power_mw`` is read from R22's sign-off report, which is not
committed, and R21 gave the same 81.3 mW for the macros.

2.5 Change list
---------------

The change below is taken from sign-off's frozen check against release 1.1's
final database and from the cell lists of the two databases
(``runs/r21_release.rst`` section 4).

.. list-table:: Change of release 1.2
   :header-rows: 1

   * - Change
     - Count
     - Area
   * - Cells added
     - 284: 195 patch cells (191 of the patch logic, 4 gates on the
       tracker's decodes), 33 registers, 56 repair buffers
     - 3,483 um2
   * - Cells resized
     - 13: 10 gates and 2 registers of release 1.1, and one ``clkbuf_8`` on
       a data path swapped for ``buf_8``
     - +47.5 um2
   * - Antenna diodes
     - 181 added, 6 moved by the second round (the frozen check counts them
       as moved cells)
     - 453 um2
   * - Cells removed or moved
     - none
     - none
   * - Nets rerouted
     - 2,347 (the frozen check's count, against release 1.1)
     - not applicable

Cell area rose from 577,578 to 581,562 um2 (+0.69%). The edit alone missed
setup by 18.3 ns and slew on 567 pins, because its patch cells are mapped at
the smallest sizes (R20). The first repair round sized and buffered them and
left setup at -0.081 ns and 34 pins over the slew limit, because its
incremental global routing took three new nets across the macro row around
the whole die. The second round moved two patch loads off the ``scan_mode``
port net, rebuilt seven nets and moved one cell of each into another
global-routing cell so that they were routed again. It routed 59 nets in 25
minutes (``runs/r21_release.rst``).

2.6 Layout picture
------------------

The picture ``runs/r21_routed.png`` is the final layout of release 1.2 (run
R21). The seven macros stand in one row. The lanes (red, orange, yellow) lie
above ``sb2`` to ``hist_q``, and the center, tracker and register units in
the north band. The front end (green) and part of the peak unit are placed
in the south band. The clock trees (cyan) have their eight taps along the
north band, and the cells of the release 1.2 change are drawn in red.

3 Release 1.1
=============

Release 1.1 is commit ``de6d0cc``, signed off by run R18
(``runs/r18_release.rst``). R20 rebuilt it from a clean clone with an empty
build folder (``make eco``, 166 minutes at 8 threads) and ran its whole
sign-off again on commit ``0257cb8``, which gave ``SIGNOFF PASS hawkweed_csu:
31 passed; not applicable: rebuilt, levels, faults`` with every figure equal
to R18's, and every own check passed. That run also judges the repair round
as extended after release 1.1 (``f611b0a``), which changes no cell of this
database. R22 built and signed it off once more from a clean clone of
``50d5eae`` (``SIGNOFF PASS hawkweed_csu: 30 passed``, every figure equal to
R18's, every own check passed).

The results of release 1.1 are listed below.

.. list-table:: Release 1.1 results
   :header-rows: 1

   * - Target
     - Limit
     - Result (R18, equal in R20)
     - Source
   * - Chirp processing time
     - 5,120 cycles
     - 4,193 cycles
     - sign-off bench
   * - Tracker latency
     - 960 cycles
     - 73 cycles
     - sign-off bench
   * - Dropped chirps at 5,120-cycle interval
     - 0
     - 0
     - sign-off bench
   * - Line and branch coverage
     - 90%
     - 99.7% lines, 98.9% branches
     - sign-off coverage
   * - Mutants caught (all / control)
     - 26 of 30 / 14 of 20
     - 26 of 30 / 20 of 20
     - sign-off mutants
   * - Cells
     - planned about 48,100 synthesized (ceiling 76,000)
     - 48,136 synthesized, 57,275 placed
     - sign-off size, units document section 5
   * - Utilization
     - 46% at the floorplan
     - 46.00% at the floorplan
     - own utilization check
   * - Die (frozen)
     - at most 5,004,080 um2, 5:1
     - 4,999.28 x 1,000.96 um (5,004,079 um2)
     - sign-off goals
   * - Setup at ss / tt / ff, func
     - met
     - +0.115 / +2.693 / +3.685 ns
     - sign-off slack
   * - Setup at ss, shift
     - met
     - +16.08 ns
     - sign-off slack
   * - Hold at ss / tt / ff, func
     - met
     - +0.406 / +0.169 / +0.053 ns
     - sign-off slack
   * - Hold at ss / tt / ff, shift
     - met
     - +0.455 / +0.184 / +0.079 ns
     - sign-off slack
   * - Hold buffers
     - under 8% of cell area
     - 0.06% (27 hold cells and 8 other delay cells, 350 um2)
     - own hold check
   * - Insertion delay at ss
     - 3.5 ns
     - clk_core 2.91 to 3.37 ns, clk_smp 3.04 to 3.35 ns
     - own clock-tree check
   * - Skew at ss
     - 0.6 ns
     - clk_core 0.46 ns, clk_smp 0.31 ns, both 0.46 ns
     - own clock-tree check
   * - Port-register skew at ss, clock-pin slew at tt
     - 0.5 ns, 150 ps
     - port skew 0.22 ns at worst, clock-pin slew 122 ps worst, no pin over
     - sign-off clocks
   * - Supply connection
     - every supply pin on its net
     - 0 pins off
     - sign-off grid
   * - Power at tt (testbench activity)
     - none
     - 124.4 mW, of which the macros 81.3 mW (estimate)
     - sign-off power
   * - Static IR drop
     - 3% per rail
     - 0.979% VDD, 0.983% VSS (17.7 mV), fed only at the met5 strap ends
     - sign-off ir
   * - Slew and capacitance
     - clean
     - clean (worst slew 0.86 ns at ss against 1.5 ns)
     - sign-off electrical
   * - Antennas
     - clean
     - clean
     - sign-off antenna
   * - Routing DRC
     - clean
     - 0 markers
     - sign-off routing
   * - Equivalence, RTL, gate-level bench
     - pass
     - pass
     - sign-off equiv, rtl, gatesim
   * - ECO round unchanged clock trees, logic, pins
     - unchanged
     - unchanged
     - sign-off frozen
   * - Scan shift through every chain
     - pass
     - 40 of 40 chain shifts, 6,473 flops on 8 chains
     - own scan check
   * - Four-state reset simulation
     - pass
     - pass
     - own check
   * - Floorplan check
     - pass
     - 51 of 51
     - own check
   * - LVS
     - clean
     - clean
     - sign-off lvs
   * - DRC (kit deck)
     - clean
     - clean, density not checked
     - sign-off drc

The power is the testbench workload's at tt. Sign-off adds the locked 8 mW
to each macro's own figure from its view, so the seven macros give 81.3 mW
of the 124.4 mW, and the figure is an estimate.

4 Release 1.3
=============

4.1 Change and flow
-------------------

Release 1.3 recovers standard-cell power as an ECO on release 1.2's final
database, with no change to function, outline, pins, clock gating or
register count. ``flow/power.tcl`` (``make power``) reads sign-off's own
extraction and the workload's activity of release 1.2 from a run of
sign-off's parasitics and power checks, holds all 94 trunk-rule nets as
fixed metal, starts one incremental global-routing session, downsizes cells
(``flow/power_recover.tcl``), removes the wires of every net on a resized
cell, and routes them in the same session with detailed routing and antenna
repair. Sign-off's extraction of the result decides whether the repair round
(``flow/power_repair.tcl``) has anything to do. Fill and GDS end the stage,
and ``scripts/power/compare_rule_nets.py`` then compares the wires, layers,
rule and pins of the 94 trunk-rule nets with release 1.2's and fails the
stage on any difference. ``signoff/hawkweed_csu_power.toml`` judges the
result with the same locked limits, release 1.2's patched RTL, testbench and
cases, a ``[frozen]`` table against release 1.2's final database and the
power goal.

A cell keeps its master when it lies on a clock net, is a register, clock
gate, delay cell or tie cell, or touches a port or a trunk-rule net. Every
other cell of a family with a smaller drive of no greater width is a
candidate (10,106 cells). A candidate is resized when its output toggles at
least a million times a second under release 1.2's workload, when the paths
through it keep the setup guard and the paths through the drivers of its
inputs keep the hold guard (or lose no hold slack below it) at ss and ff,
and when no pin of its output net is slower than the slew guard. The
smallest master that passes is taken. A smaller master keeps the cell's
origin and fits inside its old width, so no cell moves, and the fill is
placed again around it. No buffer is removed.

4.2 Power of release 1.2 by group and class
-------------------------------------------

Release 1.2's standard cells draw 43.184 mW at tt under the workload
(sign-off's power check, run R22, equal to R21). The table below splits it
by cell class, as ``scripts/power/breakdown.py`` reads sign-off's instance
table. The columns headed "above" hold the part in cells whose drive exceeds
the smallest of their family.

.. list-table:: Standard-cell power of release 1.2 by class (mW)
   :header-rows: 1

   * - Class
     - Cells
     - Internal
     - Switching
     - Total
     - Cells above
     - Internal above
   * - Registers and latches
     - 6,508
     - 11.706
     - 1.280
     - 12.987
     - 866
     - 1.554
   * - Clock gates
     - 994
     - 3.762
     - 1.751
     - 5.513
     - 994
     - 3.762
   * - Clock-tree buffers and inverters
     - 1,046
     - 3.404
     - 7.172
     - 10.577
     - 1,046
     - 3.404
   * - Data buffers
     - 6,106
     - 1.160
     - 4.674
     - 5.834
     - 6,084
     - 1.160
   * - Logic
     - 38,391
     - 3.527
     - 4.714
     - 8.241
     - 4,149
     - 0.461
   * - Delay cells
     - 311
     - 0.019
     - 0.014
     - 0.032
     - 0
     - 0
   * - Total
     - 53,356
     - 23.578
     - 19.606
     - 43.184
     - 13,139
     - 10.340

Registers, clock gates and clock-tree cells draw 29.08 mW, 67% of the
standard-cell power, and the plan keeps all of them. The goal asks for
4.318 mW, which is 31% of the 14.08 mW that is left. Of that, 9.39 mW is the
switching power of data buffers and logic, which follows the wires and the
input pins that they drive, and only 1.62 mW of internal power sits in cells
above their smallest drive. By unit, 40% of the power carries no unit name
(flattened logic, repair buffers and clock-tree cells), and the three lanes
draw 30%. Tie cells, antenna diodes, fill and taps draw no power.

4.3 Guard band
--------------

The stage times both corners of mode func in one session on sign-off's own
extraction of the database, with the flow's constraints (``constraints/
flow.sdc``, which sources ``func.sdc``). On release 1.2's final database its
worst slack lies within 1.4 ps of sign-off's, as the table below shows
(the stage prints to 1 ps).

.. list-table:: The flow's slack against sign-off's on release 1.2 (ns)
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off (R22)
   * - Setup, func, ss
     - 0.031
     - 0.0307
   * - Hold, func, ss
     - 0.402
     - 0.4018
   * - Setup, func, ff
     - 3.623
     - 3.6231
   * - Hold, func, ff
     - 0.051
     - 0.0524

The rest of each guard is for the wires of the touched nets, which are
routed again from new pin shapes. A resize is kept only with 0.15 ns of
setup on the paths through the cell, the flow's own setup margin of 0.1 ns
and 0.05 ns more. The paths through the drivers of its inputs keep 0.10 ns
of hold, twice the flow's hold margin, or lose none where they had less
before. No pin of the output net may be slower than 1.0 ns, two thirds of
the 1.5 ns limit. Mode shift and the tt corner are not timed in the stage
and are left to sign-off.

4.4 Attempts on the goal
------------------------

Three methods were tried on trial databases of release 1.2 before the stage
was built. Each trial wrote its database after the edits and before any
wire changed, and ``scripts/power/estimate.tcl`` summed its standard-cell
power as sign-off's power check does, with release 1.2's tt extraction for
the wires and its workload activity. On release 1.2 itself the script gives
43.1842 mW, sign-off's figure. The trials ran on release 1.2's database of
R22 in a flow variant of their own (4 threads each).

.. list-table:: Attempts on the power goal (estimates ahead of routing)
   :header-rows: 1

   * - Attempt
     - Cells changed
     - Standard cells
     - Against release 1.2
     - Timing and limits in the flow
   * - 1: guarded downsizing (section 4.1) without the activity floor
     - 7,425 resized
     - 42.282 mW
     - 97.9% (-0.902 mW)
     - setup +0.050 ns at ss, hold +0.051 ns at ff, no slew or capacitance miss
   * - 2: OpenROAD's ``repair_timing -recover_power 100 -setup_margin 0.15``
     - 3,894 resized
     - 42.854 mW
     - 99.2% (-0.330 mW)
     - setup +0.015 ns at ss, 11,226 slew and capacitance misses, worst slew 6.15 ns
   * - 3: every candidate at its smallest master, with no guard
     - 10,106 resized
     - 41.939 mW
     - 97.1% (-1.245 mW)
     - 46,567 slew and capacitance misses, worst slew 8.68 ns
   * - 3, and every one of the 6,102 data buffers removed
     - 16,208
     - 41.45 mW at best
     - 96.0% (-1.73 mW)
     - not timed

The removal in the last row is a bound, not a trial figure. A trial that
removed the buffers gave 39.18 mW, but the merged nets keep only the input
part of their wire in release 1.2's extraction, so that figure leaves out
the output wires, which stay on the chip. Removing a buffer saves at most
its own internal power and the switching of its input pin, which are
0.333 mW and 0.157 mW for the 6,102 buffers after attempt 3 (the pin
switching from a 2.3 fF input and the pin's toggle rate).

So the goal of 38.866 mW is out of reach of downsizing and buffer removal
even with no timing guard at all, by 2.58 mW at the least. The cause is
the split of section 4.2: the clock trees, clock gates and registers, which
the plan keeps, draw two thirds of the standard-cell power, and most of the
rest is the switching of wires. Attempt 2 saved less than attempt 1 and
broke the slew limit, so attempt 1 was built, with two changes found on
the way. The activity floor of section 4.1 leaves out cells that save next
to nothing (1.7% of attempt 1's saving, half its resized cells). Cells with
a pin within 1 um of a held li1 or met1 shape of a trunk-rule net are left
out, because a first build ended with two met1 shorts between a rerouted
net and the held tap net ``clk_smp_tap_3_s_0_clk``.

4.5 Sign-off
------------

Run R25 built release 1.3 (``runs/r25_power.rst``) and judged it with
``make signoff-power`` at 14 sign-off threads, with the configuration of
commit ``49ac53c``. Sign-off reported ``SIGNOFF FAIL hawkweed_csu_power (not
signed off): 29 passed; failed: goals, record; not applicable: rebuilt,
levels, faults``. The goals check failed on the power goal (42.61 mW against
at most 38.866 mW), which stands in ``signoff/pending`` as a miss after the
three attempts of section 4.4. The record check failed because
``runs/signoff.csv`` held no row for the new configuration. Its figures were
then written by a run of the checks that give them with ``--record``
(section 4.8). Every other check passed, the lock check among them. Every
own check passed on the final database with sign-off's extraction of it,
and ``make views`` built release 1.3's hand-off views and read them back
(``readback: PASS``, the stand-alone constraints within 0.000004 ns of
sign-off's figures at every mode and corner).

4.6 Results against release 1.2
-------------------------------

The figures of release 1.3 (R25) are given below against release 1.2's
(R21, equal in R22). Slack figures at ss that touch an SRAM path are
estimates, because the SRAM views are typical only.

.. list-table:: Release 1.3 against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup func at ss / tt / ff
     - +0.031 / +2.597 / +3.623 ns
     - +0.125 / +2.496 / +3.536 ns
   * - Hold func at ss / tt / ff
     - +0.402 / +0.164 / +0.052 ns
     - +0.422 / +0.159 / +0.052 ns
   * - Setup shift at ss / tt / ff
     - +16.020 / +17.469 / +18.067 ns
     - +16.022 / +17.471 / +18.067 ns
   * - Hold shift at ss / tt / ff
     - +0.431 / +0.181 / +0.077 ns
     - +0.433 / +0.176 / +0.073 ns
   * - clk_core insertion and skew at ss (own check)
     - 2.926 to 3.402 ns, 0.476 ns
     - 2.925 to 3.401 ns, 0.476 ns
   * - clk_smp insertion and skew at ss (own check)
     - 3.052 to 3.367 ns, 0.315 ns
     - 3.041 to 3.372 ns, 0.330 ns
   * - Clock-pin slew at tt
     - 142.6 ps
     - 141.8 ps
   * - Port-register skew, func at ss, clk_core and clk_smp
     - 0.225 and 0.185 ns
     - 0.220 and 0.192 ns
   * - Hold buffers and delay cells (own check)
     - 350 um2, 0.06%
     - 375 um2, 0.07%
   * - Static IR drop at tt, VDD and VSS
     - 0.980% and 0.984%
     - 0.976% and 0.980%
   * - Placed cells and cell area
     - 57,740, 581,562 um2
     - 58,106, 574,303 um2
   * - Standard cells at tt
     - 43.184 mW
     - 42.610 mW
   * - Clock network, registers, combinational at tt
     - 16.118, 12.987, 14.079 mW
     - 16.117, 12.975, 13.518 mW
   * - SRAM macros at tt, fixed part and views' own figure
     - 56.0 and 25.334 mW
     - 56.0 and 25.335 mW
   * - Total power at tt
     - 124.518 mW
     - 123.946 mW

Setup at ss rose from +0.031 to +0.125 ns, because the repair round resized
the gates of the one path that the recovery's rerouting had taken below
zero, with the flow's setup margin of 0.1 ns. The worst setup at tt and ff
fell by 0.101 and 0.087 ns, and the worst hold at tt and ff by at most
5 ps. Which paths moved was not analysed. The clock figures moved by at
most 15 ps although no clock-tree cell or clock wire changed, most likely
through the coupling of clock wires to the rerouted wires beside them,
which was not analysed either. Standard-cell power fell by 0.574 mW
(1.33%), nearly all of it in combinational cells (0.561 mW), as section 4.2
leads one to expect.

4.7 Change list
---------------

The change below is taken from sign-off's frozen check against release 1.2's
final database and from the cell lists of the two databases.

.. list-table:: Change of release 1.3
   :header-rows: 1

   * - Change
     - Count
     - Area
   * - Cells resized
     - 1,926: 1,924 downsized by the recovery, and the 14 gates of the repair
       round, of which 12 were downsized before
     - -8,175 um2
   * - Antenna diodes added
     - 366 ``diode_2``, by antenna repair on the rerouted nets
     - +916 um2
   * - Cells added, removed or moved
     - none (frozen check)
     - none
   * - Nets rerouted
     - 4,724 (the frozen check's count, against release 1.2)
     - not applicable

Cell area fell from 581,562 to 574,303 um2 (-1.25%). The frozen check kept
the clock trees, the logic, the pins and the outline with 0 changes, and
equivalence with release 1.2's patched RTL passed on every output, register,
clock, reset and macro input.

4.8 Record
----------

R25's whole sign-off run found no row for ``hawkweed_csu_power`` in
``runs/signoff.csv``. The checks that give the recorded figures (size,
bench, placement, slack, power, routing, constrained, exceptions and goals)
then ran again on the same database with ``--record``, which wrote 17
figures, and ended ``SIGNOFF PARTIAL hawkweed_csu_power (not signed off):
8 passed; open: goals; not applicable: record``. Every figure equalled the
whole run's, and the goal counted as open through its row in
``signoff/pending``. A second whole run with the record in place then gave
``SIGNOFF OPEN hawkweed_csu_power (not signed off): 30 passed; open: goals;
not applicable: rebuilt, levels, faults``, with the record check passing.

5 Open items
============

The items below are open, each with its next step where one is known.
Release 1.5, the hand-off, is signed off (R33); its open items are in
section 11.4. The items of the earlier releases follow.

- Release 1.3 misses its power goal: 42.61 mW of standard cells against
  38.866 mW. Three attempts (section 4.4) show the goal out of reach of
  downsizing and buffer removal, because the clock trees, clock gates and
  registers that stay draw two thirds of the power. The row stands in
  ``signoff/pending``. A further cut needs a change that the plan excludes,
  such as smaller registers, clock gates on more registers or shorter
  clock wires.
- The recovery's guard judges the paths through a resized cell, but a net is
  routed again whenever any of its pins changes, and that can move a path
  through none of the resized cells. In R25 one such path fell to -0.009 ns
  at ss, and only the repair round on sign-off's extraction caught it.
- R26 (``runs/r26_clean_signoff.rst``), a clean-checkout ``make -j3
  signoff`` of all three releases from commit ``f6617dd``, has signed off
  releases 1.1 and 1.2 again with the lock check inside the clone (31
  passed each, every figure equal to R22's, every own check passing) and
  built release 1.3 with the same log lines as R25. Release 1.3's sign-off
  gave SIGNOFF OPEN (30 passed; open: the listed power goal) with every
  figure equal to R25's, and every own check passed. Its hand-off views,
  built in the clone after a fix to the views' Makefile rule (commit
  ``3c8d4cf``), read back with PASS, the stand-alone constraints within
  0.000004 ns of sign-off's slack; the LEF, netlists and Liberty models are
  the same bytes as R25's (``runs/r26_clean_signoff.rst`` section 5).
  Release 1.3 stays OPEN on the power goal alone.
- The stand-alone hand-off constraints hold this layout's clock latencies,
  so they are valid only for this netlist at their corner, and only OpenSTA
  has read them (``runs/r24_handoff_sdc.rst``).
- ``doc/integration.rst`` gives release 1.4's figures (R31), with its pin,
  clock and input-load tables generated from R31's database and sign-off
  run. The driver delay in the models' input arcs was measured again on
  func at ss only (``make driver-table``), not on the other modes and
  corners.

- R22 ran as two calls of make in one clean clone (the second from release
  1.2's first repair round on, at 14 threads), not as one. No file changed
  between them. One uninterrupted ``make -j2 signoff`` at 8 threads would
  take about 6 hours by R22's stage times (release 1.2's repair rounds and
  sign-off at 8 and 7 threads, as in R20, R21 and R22).
- Release 1.2's margins are smaller than release 1.1's. Setup at ss in func
  is +0.031 ns against +0.115 ns, and its worst path is an SRAM read path
  whose figure is an estimate. clk_core insertion is 3.402 ns and skew
  0.476 ns at ss (3.367 and 0.460 ns), and clock-pin slew 142.6 ps at tt
  against 150 ps (122 ps), on a new register that joined an existing leaf.
- The first repair round's incremental global routing took three new nets
  around the die while the macro-row channels had room (R20). The second
  round routes such nets again by moving a cell of each into another
  global-routing cell (``flow/qualify_repair.tcl``). That a net is taken up
  again only when a pin changes its routing cell is read from trials, not
  from the router's source (``runs/r21_release.rst`` section 2).
- The patch cells are mapped at the smallest sizes, so the edit alone misses
  setup by 18.3 ns and the first repair round resizes and buffers them.
  Sizing the patch in the edit before its routing would shorten the rounds.
- Three tap nets with the trunk rule were routed again in the edit and the
  first round (``GRT-0273 Disabled NDR``), with no cell on them changed. The
  cause is known (``runs/r23_rule_net_hold.rst``). When incremental global
  routing leaves overflow, it routes again every net that crosses an
  overflowed edge, whether its pins moved or not, and drops the rule of a
  congested net for that routing. The flow holds the trunk-rule nets as
  special nets only after global routing, for detailed routing. Holding them
  before ``global_route -start_incremental`` kept all 94 and routed the edit
  clean (trial e11 of R23). In the repair round the same hold stops
  legalization on cells under the held met1 and met2 wires (e12), and a hold
  of their met3 and met4 shapes only passed legalization and global routing
  with all 94 kept (e15). Release 1.3's stage holds them early in both of its
  sessions, the repair round with the met3 and met4 shapes first, and kept
  all 94 (R25). The scripts of releases 1.1 and 1.2 stay as released. The three nets keep the rule and their 0.6 um met3 and met4
  wires, and run 60 to 762 um at 0.14 um on met1 and met2. The rule allows
  this, since it widens met3 and met4 only, and release 1.1's trunk-rule
  nets also have it (up to 747 um of met2). The clock trees meet their
  limits with them (``runs/r21_release.rst`` section 6).
- The clock trees of release 1.1 keep 0.13 ns of insertion and 0.14 ns of
  skew margin at ss. The earliest sinks hang on two-register ``clkbuf_2``
  leaves that the balance on global-routing parasitics, which changes sizes
  only, cannot slow further.
- A new router session reads the trunk and tap wires at the layer's default
  width instead of their drawn 0.6 um and marks 1,421 spacing faults on them
  (R19). The repair round and the edit therefore hold those nets as fixed
  metal while they route, so new wires are spaced from them by the layer's
  own rules, not the trunk rule's 0.6 um. The fault is in the router and
  cannot be mended in the project.
- The balance on global-routing parasitics takes about 26 minutes of a
  37-minute global route. The clock wire values of the balance come from
  R17's extraction and must be fitted again after a placement or floorplan
  change (``scripts/clock_wire_caps.py``).
- The function and the testbench have known weaknesses. Tau and sigma enter
  the innovations only as one combination, so only their sum converges. The
  host bridge's busy guard cannot be observed at the specified clocks. Four
  survivors among all mutants change no output, which ``make formal`` proves
  without shift mode (verification document, section 7). The planned size
  of about 48,100 synthesized cells is above the first estimate of 38,000
  placed cells. For release 1.2, a ``PEAK_MIN`` write in the cycle of the
  comparison and the saturation of ``WEAK_COUNT`` through the register port
  are not tested at the top level (verification document, section 2.1).

The own clock-tree check counts two sinks without a clock arrival, ``clk1``
of ``hist_i`` and ``hist_q``. That is the unused history port, which is tied
low. The own check ``clock_slew`` was removed, because the SDC sets no
clock-path slew limit, so it measured nothing. Clock-pin slew is judged by
sign-off's clocks check (verification document, section 6).

6 Continuous integration
========================

The test command, which CI runs on a clean checkout, is ``bash .ci/run``. It
runs the model tests, checks the generated cases against their generator and
runs the four-state reset simulation, while ``signoff run
signoff/hawkweed_csu.toml --only lock,design,bench,mutants,coverage`` and the
flow through global placement run beside them. For the function of
releases 1.4 and 1.5 it makes the patched copy (``make mend-source``), runs
its model tests, cases, four-state simulation and access-time bench
(``tests/access/run.py``), and runs ``signoff run
signoff/hawkweed_csu_lean.toml --only lock,design,bench,mutants,coverage``
beside the other jobs. The flow through global placement is that of
releases 1.4 and 1.5 (``make place-global``, flow variant ``mend``). ``signoff run --early`` on
its placed database and the floorplan check follow, and the run ends with a
line ``ci: N passed, M failed``. Release 1.2's copy is no longer judged in
CI, because release 1.4's copy holds its patch, tests and cases.

CI's flow (``make place-global``) places wirelength-driven and then runs
detailed placement alone, which gives the checks legal rows and connected
supplies. Timing-driven global placement and ``repair_design`` are flow
steps, not checks, and they moved from CI to ``make place`` and ``make
signoff``, because they took 18 of the 31 minutes that CI took on commit
``f8cbc4e``. Every check stays in CI on the same kind of database
(``3_place.odb``), so CI still fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply.

The threads are pinned for 15 cores as below.

.. list-table:: CI threads
   :header-rows: 1

   * - Job
     - Threads
     - Variable
   * - each of the two RTL sign-off jobs
     - 6
     - ``CI_SIGNOFF_THREADS``
   * - flow
     - 3
     - ``CI_FLOW_THREADS``
   * - early run beside the floorplan check
     - 12
     - ``CI_CHECK_THREADS``

``.ci/run`` on commit ``79a6953``, whose CI judges release 1.5's
configurations, in a clean clone with an empty HOME passed 15 of 15 steps
in 6.9 minutes (414 s) with the threads above, beside no other run.

The parts of CI took the times below. Before is the run on commit
``f8cbc4e`` (8 flow threads, sign-off at 4 cores, niced beside run R13).
After is ``.ci/run`` on commit ``c1a0563`` in a clean clone with an empty
HOME, with each job pinned to one thread (26 minutes in all, 8 passed, 0
failed), and the RTL sign-off job again at 3 cores.

.. list-table:: CI times
   :header-rows: 1

   * - Part
     - Before
     - After
   * - Model, cases, four-state simulation
     - ahead of the jobs
     - 13 s, beside the jobs
   * - RTL sign-off job
     - about 7.5 min (4 cores)
     - 21.4 min (1 core), 9.1 min (3 cores)
   * - Synthesis and floorplan
     - 4.1 min
     - 5.3 min
   * - Placement
     - 21.2 min (timing-driven global placement 18.5 min)
     - 2.8 min (global placement 57 s)
   * - Early run and floorplan check
     - about 5.5 min, by difference
     - 4.8 min
   * - Whole run
     - 31.2 min
     - 16.9 min (1016 s) at 15 cores, on commit ``6f0e7e4``

The whole run at 15 cores is CI's own run on commit ``6f0e7e4``, which
passed in 1016 s. The estimate made beforehand from the runs at one thread
was about 13 minutes (flow and early run in sequence, 12.8 minutes).

7 Build times
=============

``make signoff`` builds release 1.5 where its stamps are out of date and
runs its sign-off (``signoff/hawkweed_csu_lean.toml``), the power row at tt
and the own checks, whose table is ``build/signoff/own_lean.txt``. The
targets that built and judged releases 1.1 to 1.3 and 2.0 run at commit
``325101c``, and those of release 1.4 at ``f69784c`` (section 10.3); their
times are kept below.
``SIGNOFF_ARGS=--record`` renews ``runs/signoff.csv``. The stage times of
R20, R21 and R22 are in their records, and the main ones are given below.

.. list-table:: Build times
   :header-rows: 1

   * - Stage
     - Time
     - Run
   * - release 1.1 build (``make eco``, 8 threads)
     - 166 min
     - R20
   * - release 1.2 edit
     - 65 min
     - R20
   * - release 1.2 first repair round
     - 84 min
     - R20
   * - release 1.2 second repair round
     - 25 min
     - R21
   * - release 1.2 sign-off, 12 cores
     - 41 min
     - R21
   * - release 1.3 extraction and power of release 1.2, 8 threads
     - 14 min
     - R25
   * - release 1.3 recovery session, 8 threads
     - 53 min
     - R25
   * - release 1.3 extraction, repair round, report and GDS
     - 25 min
     - R25
   * - release 1.3 sign-off, 14 cores
     - 66 min
     - R25
   * - release 1.4 placement, 11 threads
     - 22 min
     - R30
   * - release 1.4 clock stage and global routing, 11 threads
     - 6 min and 41 min
     - R30
   * - release 1.4 detailed routing with antenna repair, 11 threads
     - 73 min
     - R30
   * - release 1.4 first repair round with extraction, report and GDS
     - 45 min
     - R30
   * - release 1.4 second repair round with extraction (``make mend-fix``)
     - 15 min
     - R31
   * - release 1.4 sign-off, 12 cores
     - 53 min
     - R31
   * - release 1.4's synthesis, floorplan and placement (``make
       mend-place``), 11 threads
     - 18 min
     - R33
   * - release 1.5 clock stage and global routing, 11 threads
     - 4 min and 14 min
     - R33
   * - release 1.5 detailed routing with antenna repair, 12 threads
     - 45 min
     - R33
   * - release 1.5 first repair round with extraction, report and GDS
       (``make lean``), 11 threads
     - 20 min
     - R33
   * - release 1.5 second repair round with extraction (``make lean-fix``)
     - 11 min
     - R33
   * - release 1.5 sign-off, 12 cores, and own checks
     - 30 min and 13 min
     - R33
   * - release 2.0 floorplan and placement (``make release2-place``, 8 threads)
     - 20 min
     - R27
   * - release 2.0 clock stage, 6 threads
     - 6 min
     - R27 (T1)
   * - release 2.0 global routing, 6 threads
     - 23 to 36 min where it ended (T1, T2, T4, T8); stopped after 45 to 53 min where it congested (T5 to T7)
     - R27
   * - release 2.0 trial judgement (``scripts/release2/trial.py``)
     - 8 to 10 min
     - R27

8 Repository
============

The folders of the repository are listed below.

.. list-table:: Folders
   :header-rows: 1

   * - Folder
     - Contents
   * - ``doc/``
     - specification, ports and registers, unit boundaries, floorplan and
       clock trees, model, verification, design review, integration
       datasheet (its pin and clock tables generated by ``scripts/views/``),
       releases
   * - ``rtl/``
     - one SystemVerilog module per file, ``csu_lane_rom.sv`` generated by
       ``scripts/gen_lane_rom.py``
   * - ``model/``
     - bit-exact reference model, stimulus and case generator, model tests
   * - ``tb/``
     - self-checking top-level testbench
   * - ``tests/``
     - generated vectors in ``cases/``, unit testbenches in ``unit/``, the
       reset and scan simulations in ``fourstate/`` and ``scan/``
   * - ``constraints/``
     - ``func.sdc`` and ``shift.sdc`` for sign-off, ``flow.sdc`` for the
       flow from the clock tree on
   * - ``flow/``
     - ORFS configuration (``config.mk`` and the stage files ``place.mk``,
       ``cts.mk``, ``route.mk``) and hook scripts, repair round
       (``eco.tcl``), release 1.4's settings (``mend.mk``,
       ``mend_global_route.tcl``) and second round's edits
       (``mend_fix.tcl``, whose port-buffer and placement sections release
       1.5 reads), release 1.5's settings (``lean.mk``,
       ``lean_global_route.tcl``) and rounds (``lean_repair.tcl``,
       ``lean_fix.tcl``), which read release 2.0's clock stage in
       ``flow/release2/``; outside the build since release 1.4: release
       1.2's edit (``qualify.tcl``, ``qualify_map.tcl``, ``eco_route.tcl``)
       and its second round's repair (``qualify_repair.tcl``), release 1.3's
       power stage (``power*.tcl``), and release 2.0's other hooks in
       ``flow/release2/`` (outline, floorplan, placement, global routing,
       antenna rounds)
   * - ``eco/qualify/``
     - release 1.2: the patch of RTL, model, testbench and cases, and the
       patch logic (``patch.sv``) that the edit adds
   * - ``eco/mend/``
     - release 1.4: the patch of RTL, model, testbench, cases and unit
       bench, applied after release 1.2's
   * - ``signoff/``
     - sign-off configurations of both releases and their shared part,
       locked limits, pending rows
   * - ``scripts/``
     - own sign-off checks (``scripts/signoff/``), hand-off views and their
       read-back (``scripts/views/``), power estimates and breakdowns
       (``scripts/power/``), release 2.0's floorplan copy and trial
       judgement (``scripts/release2/``), floorplan check, layout picture,
       lane ROM generator
   * - ``runs/``
     - run table, run records and layout pictures

9 Release 2.0
=============

9.1 Plan and state
------------------

Release 2.0 implements release 1.2's function again through the whole
flow, on the released floorplan, with a clock structure designed for power
(plan section 13; review items V1 to V5 in ``doc/design_review.rst``
section 7). Its RTL, testbench, cases and patch are release 1.2's, locked,
so the workload and its activity are release 1.2's. Release 1.3 stays the
hand-off until release 2.0 is signed off.

Release 2.0 is not signed off. What stands: the measurement of release
1.2's clock power by part and of the gate duties, the calibrated estimate
at global routing, the expected saving of each lever, the flow variant,
and the trials, in ``runs/r27_release2.rst`` (R27) and
``runs/r28_release2_trials.rst`` (R28), where trial T21n, the committed
structure, was routed and its power measured by sign-off's power check.

9.2 Flow variant
----------------

``make release2-grt`` (and ``make release2`` on to the GDS) runs the flow
variant ``release2`` with ``flow/release2/config.mk``, which takes every
released setting (``flow/config.mk``) and replaces hooks only; no released
script is changed, so the stamps of releases 1.1, 1.2 and 1.3 stand:

- synthesis: release 1.2's, the qualify variant's netlist of the patched
  RTL (copied, not run again);
- floorplan: release 1.2's die, core and every signal pin (layer, shape,
  position, status) read from its final database by
  ``scripts/release2/floorplan_dump.tcl`` into a generated file, which
  ``flow/release2/outline.tcl`` and ``flow/release2/floorplan.tcl`` read;
  macros, halos, channel blockages, capture regions, taps, the power grid
  and scan replacement as released. ``place_pins`` is not run (V4). The
  Makefile makes release 1.2's final database (``qualify.done``) a
  prerequisite (V5);
- placement: released, with the first global placement made by
  ``flow/release2/place_stitch.tcl``, since ORFS skips its own when every
  pin is placed, and the chains stitched after it as released. The first
  placement is made with the pins in place (``CSU_R2_FIRST_PLACE_PINS=1``,
  placement A of the trials), which routes globally with the released
  layer adjustments; made without them (placement B, as the released flow
  makes it) it does not (R28 section 1);
- clock stage: ``flow/release2/clock_tree.tcl`` builds the released trunks,
  taps, first stages and clk_scan feed by evaluating the released script's
  own sections, and below them gates above the leaves
  (``flow/release2/cts.mk`` gives the bounds);
- balance: ``flow/release2/clock_balance.tcl`` reads the released balance
  and replaces its walk (a leaf drives registers; a gate is a node whose
  children are its leaf buffers), its order (sizes before pads), and keeps
  leaves at clkbuf_4 or larger within an output slew at ss;
- global routing: the released hook with release 2.0's balance;
- detailed routing, the released repair round (``flow/eco.tcl``) on
  sign-off's extraction, the final report and GDS: written in the Makefile
  (``make release2``), not yet run.

``signoff/hawkweed_csu_release2.toml`` holds the locked limits, release
1.2's patched RTL, bench and cases, a ``[frozen]`` table against release
1.2's final database keeping pins and outline, and the goal on ``power_mw -
macro_power_mw`` at 38.86575193 mW. ``make signoff`` runs
``signoff-release2`` beside the three released builds.

9.3 Trials
----------

The trials (R27, ``runs/r27_release2.rst`` section 4) end at global
routing and are judged by the calibrated power estimate and by timing on
the flow's global routes. Four reached the end of global routing with the
released placement steps: T1, T2, T4 and T8, all on placement A (the first
global placement with the pins in place). All four miss the power goal, by
0.51 to 2.07 mW (calibrated). The clock network falls from release 1.2's
17.39 mW to 11.75 to 13.46 mW (estimate at global routing): 994 gate copies
and their 215 second-stage buffers give way to 173 to 315 gates and 67 to
80 second-stage buffers, while the leaf buffers, which now drive the
registers that the copies drove, rise from 2.94 mW to 6.3 to 6.5 mW. The
cells outside the clock network draw 16.75 to 16.80 mW against release
1.1's 15.32 mW at the same stage, most of the difference in lane 0, which
placement A splits across the macro row. No trial kept every margin of
release 1.2: every one exceeds the clock-pin slew at tt (151 to 169 ps),
and the one closest to the goal (T4, gates of up to three leaves) exceeds
the insertion delay (3.414 ns) and misses setup at ss by 0.181 ns. So no
trial was routed.

Placement B, whose first global placement is made without the pins as the
released flow makes it, keeps the lanes together but did not route
globally (T5 to T7): the router turned the trunk rule off on eight nets
and left 33 congested cells near clk_core's tap 3 and the ADC pins; the
runs were stopped. T9, with twelve loads a first-stage buffer, and T10
stopped in global routing with GRT-0183 (heap underflow in the router's 3D
maze routing after antenna repair, an open fault of the router) on a
trunk-rule net; release 2.0's global-routing hook now ends without antenna
repair. T11 started the timing-driven placement from release 1.2's
register places (placement C, section 4.1 of the record) and was stopped
in the placer's first repair, which made no progress on the unspread
start; T12, the same without timing-driven placement, keeps every lane in
the north band but congested global routing as placement B did, and was
stopped. R28 (``runs/r28_release2_trials.rst``) read the congestion maps
again: the overflow of placements B and D is data (front end, sample
buffers, and a column of east-west nets at x 2,100 to 2,200 um), not the
first-stage nets, which R27 had named.

R28's trials T13 to T21: two levels of first stages (T13 to T15) cost
about 0.4 ns of insertion; first stages moved towards their loads (T14,
T16, T18) did not cure placement B's congestion and lengthen the tap nets;
relaxed layer adjustments (T18, T20) let placement B's first global
routing converge, but repair after it then ended congested (T18); a leaf
split on global-routing parasitics stopped the router (T19, T20). T17, the
committed structure on placement A, keeps every margin but the clock-pin
slew, which one clkbuf_16 leaf of 36 registers exceeds by 1.2 ps at tt;
T21 caps a leaf at 30 registers and keeps every margin at global routing
(insertion 3.352 ns, skew 0.476 ns, slew 130.4 ps, setup +0.275 ns, hold
+0.074 and +0.081 ns), at 39.759 mW calibrated, 0.893 mW over the goal and
2.85 mW under release 1.3.

9.4 Next steps
--------------

- Antennas on the trunk-rule nets: T21n's sign-off found 23 of them over
  the ratio (R28 section 6). Diodes beside the loads of each trunk-rule
  net at the clock stage, or antenna repair at global routing with the
  non-default rules taken off for its duration, are the candidates; then
  ``flow/release2/antenna.tcl`` before the repair round rather than after
  it, so that the round sees the diodes' slew (23 diode pins at 1.572 ns).
- Margins given away on the routed trial: hold in shift at ff (+0.052 ns
  against +0.077 ns; the released repair round's hold margin is 0.05 ns)
  and the skew (0.519 ns against 0.476 ns at sign-off's extraction, with
  the global-routing estimate at 0.476 ns).
- Build release 2.0 with ``make release2`` (its scripts hold T21n's steps
  but the rule has not run), sign it off with its own checks; the power
  goal stays a listed miss (T21n: 39.835 mW against 38.866 mW).
- Release 1.3's data-path recovery as the last stage (0.57 mW on release
  1.2), which would leave about 0.4 mW of the miss.
- A placement that keeps each lane in one band and routes globally: the
  congestion of placements B and D is data (R28 section 1).
- Views of release 2.0, the integration notes and ``make views`` moved to
  it, and a clean-checkout ``make signoff`` of all four builds (V5).

10 Release 1.4
==============

10.1 Change
-----------

Release 1.4 is release 1.2's function with four mends. Its RTL and test
changes are ``eco/mend/mend.patch``, which ``make mend-source`` applies after
release 1.2's patch to a copy of the repository's files in
``build/mend/src``. The mends are listed below.

.. list-table:: Mends of release 1.4
   :header-rows: 1

   * - Unit
     - Mend
   * - ``csu_frontend``
     - the time-stamp counter is cleared by the reset state of clk_core
       only, so it runs through ``rst_smp_n``
   * - ``csu_sample_writer``
     - a chirp records the word that was in force at the clk_smp edge that
       launched its strobe, from a copy of each word taken 15 clk_core
       cycles after its ``corr_valid`` cycle began (96 registers and a
       4-bit counter)
   * - ``csu_sequencer``
     - ``corr_data`` loads only outside reset
   * - ``csu_host_bridge``
     - ``host_rdata`` loads only outside reset

The other registers without reset that load on a flag which the same reset
clears (the front end's ``smp_index`` and ``smp_stamp``, the writer's
captured word, index and stamp, and its buffer address and data) feed only
logic that their flag qualifies, so none of them reaches a port. The new
bench run ``mends`` and the unit bench of the writer check the mends
(verification document, section 2.2).

10.2 Flow and sign-off
----------------------

``make mend`` builds release 1.4 as a new run of the released flow scripts
on the patched RTL (flow variant ``mend``) in release 1.1's outline, with
two settings of its own. ``flow/mend.mk`` gives the flow release 1.1's die
and core (``DIE_AREA``, ``CORE_AREA``) and a placement density of 0.45
(released 0.50). ``flow/mend_global_route.tcl`` runs the released
global-routing hook and then keeps 70% of met1's tracks for global routing
(released 55%), because release 1.4's placement congests the field at the
ADC pins (x 1,650 to 1,800 um, y 0 to 200 um), where the buses to the
sample-buffer SRAMs cross under the macro row (``runs/r30_release14.rst``).
The released repair round (``flow/eco.tcl``) then runs on sign-off's
extraction of the routed database (flow variant ``mend_eco``). For release
1.4 it also rebuilds with a buffer beside the pin any macro input that the
routed database leaves over the antenna ratio (``CSU_ECO_MACRO_ANTENNA``).
Its antenna rounds give the diodes already placed other names while they
run, since ``repair_antennas`` names new diodes from ``ANTENNA_1`` in each
session and stops with a segmentation fault on a taken name.

The sign-off configuration is ``signoff/hawkweed_csu_mend.toml``. Its
``[frozen]`` table compares the final database with the routed one, and
its power and IR checks run at ss, the corner of the IR drop target.
``signoff/hawkweed_csu_mend_tt.toml`` gives the standard-cell power goal,
which is defined at tt: row ``power_tt`` of ``make signoff-mend`` runs it
with the bench, placement, power and goals checks, so that every goal's
figure is measured. CI judges release 1.4's RTL and bench and its flow
through placement (section 6).

R30 built release 1.4 through routing and the first repair round, whose
sign-off missed two targets: the slew at ``scan_out[3]`` (3.053 ns at ss,
at the end of a 3.15 mm wire) and clk_core's skew (0.713 ns by the own
clock-tree check, limit 0.6 ns). ``make mend-fix`` adds a second repair
round (flow variant ``mend_fix``) on the first round's final database. The
released round (``flow/eco.tcl``) sources the edits of
``flow/mend_fix.tcl`` in place of its timing repair: three ``buf_8`` along
the port's wire, the balance pads of clk_core's seven latest leaves taken
out, and a ``clkbuf_2`` in front of each of the four earliest sinks, then
hold repair. The ``[frozen]`` table of the sign-off configuration names
these 21 clock-tree changes with their reason. R31 built this round and
judged it (``runs/r31_release14.rst``). The main figures are below.

.. list-table:: Release 1.4 in R31
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.4 (R31)
     - Check
   * - Sign-off
     - SIGNOFF PASS
     - ``SIGNOFF PASS hawkweed_csu_mend: 30 passed; not applicable:
       rebuilt, levels, faults, record``
     - signoff run
   * - Outline
     - 5,004,080 um2
     - 5,004,079 um2 (release 1.1's die)
     - placement, goals
   * - Setup func at ss / tt / ff
     - met
     - +0.109 / +2.501 / +3.543 ns
     - slack
   * - Hold func at ss / tt / ff
     - met
     - +0.332 / +0.140 / +0.078 ns
     - slack
   * - Slew and capacitance
     - clean
     - clean (worst slew 1.446 ns at ss on a ``u_table`` address pin)
     - electrical
   * - Insertion delay and skew at ss
     - 3.5 ns, 0.6 ns
     - clk_core 2.821 to 3.319 ns (0.498 ns), clk_smp 2.831 to 3.273 ns
       (0.442 ns), both 0.498 ns
     - own clock_tree
   * - Port-register skew, func at ss
     - 0.5 ns on clk_core
     - 0.168 ns clk_core, 0.072 ns clk_host, 0.242 ns clk_smp
     - clocks
   * - Static IR drop at ss
     - 3% per rail
     - 1.170% on VDD (18.7 mV), 1.174% on VSS (18.8 mV) at 1.60 V
     - ir
   * - Standard-cell power at tt
     - 38.866 mW
     - 44.625 mW, goal missed (listed in ``signoff/pending``)
     - power_tt
   * - Own checks
     - pass
     - floorplan 51 of 51, hold (410 um2 of hold buffers), utilization,
       four-state and scan (40 of 40 shifts, 6,607 flops) pass
     - own checks

Release 1.4 is signed off by R31 and is the hand-off. Its standard-cell
power misses the goal, which stays open as a listed row.

10.3 Hand-off
-------------

Release 1.4 was the hand-off from commit ``abf103b`` until release 1.5
(section 11). Its clock stage, routing, repair rounds and sign-off target
(``make mend``, ``make mend-fix``, ``make signoff-mend``) run at commit
``f69784c``. The scripts of the earlier ECO releases stay in the tree,
outside the build and CI: release 1.1's repair round on its base flow
(``make eco``), release 1.2's edit and repair rounds (``flow/qualify*.tcl``,
``eco/qualify/patch.sv``), release 1.3's power stage (``flow/power*.tcl``,
``scripts/power/``) and release 2.0's variant (``flow/release2/``,
``scripts/release2/``), whose make rules run at commit ``325101c``.
``eco/qualify/qualify.patch`` stays in the build, because release 1.4's
source applies it first. The frozen RTL still runs through the flow stages
(``make synth`` to ``make gds``), and CI judges its RTL and bench with
``signoff/hawkweed_csu.toml``.

11 Release 1.5
==============

11.1 Change
-----------

Release 1.5 is release 1.4's function, unchanged (release 1.2's patch and
the mend patch, ``build/mend/design.json``), in a new layout whose clock
structure is release 2.0's (section 9): each clock gate stands above one or
two leaf buffers, which drive the registers, where release 1.4 copied each
gate into every cluster of eight of its registers and hung the copies below
two stages of buffers. Synthesis, floorplan, pins and the placement before
the clock stage are release 1.4's flow's (variant ``mend``). It is the
hand-off from commit ``79a6953`` on, and release 1.4 stays signed off by R31.

11.2 Flow and sign-off
----------------------

``make lean`` copies release 1.4's placed database into flow variant
``lean`` (``flow/lean.mk``), which takes every released setting and
replaces hooks only:

- clock stage: release 2.0's ``flow/release2/clock_tree.tcl``,
  ``clock_balance.tcl`` and ``post_cts.tcl`` with the settings of
  ``flow/release2/cts.mk``: 238 gates, 518 leaf buffers and 67
  second-stage buffers on release 1.4's placement;
- global routing (``flow/lean_global_route.tcl``): release 1.4's hook,
  release 2.0's balance, met1 at 75% and met3 at 95% of their tracks
  (release 1.4: 70% and 90%), and a ``diode_2`` beside each of the 379
  loads of the 77 trunk-rule nets, so that antenna repair, which runs at
  global routing and after detailed routing as released, never routes those
  nets again;
- detailed routing, fill and report as released;
- the repair round (``flow/eco.tcl``, variant ``lean_eco``) on sign-off's
  extraction, whose repair (``flow/lean_repair.tcl``) first buffers any
  output port over the slew limit with the first section of
  ``flow/mend_fix.tcl`` (three ``buf_8`` on ``scan_out[3]``, 3,158 um from
  its driver, as in release 1.4), then runs the released repair.

``make lean-fix`` adds a second repair round (variant ``lean_fix``) with one
edit (``flow/lean_fix.tcl``): the first round's database passed sign-off but
not the own clock-tree check over both domains (0.635 ns against 0.6 ns),
because the 36 latest clk_smp sinks hang below one second-stage buffer that
the balance had made a ``clkbuf_2``; it becomes a ``clkbuf_4``, and hold is
repaired again. The ``[frozen]`` table of ``signoff/hawkweed_csu_lean.toml``
names that cell with the reason. ``signoff/hawkweed_csu_lean_tt.toml``
gives the power goal at tt (row ``power_tt`` of ``make signoff``). R33
built and judged release 1.5 (``runs/r33_release15.rst``); its main figures
are below.

.. list-table:: Release 1.5 in R33
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.5 (R33)
     - Check
   * - Sign-off
     - SIGNOFF PASS
     - ``SIGNOFF PASS hawkweed_csu_lean: 30 passed; not applicable:
       rebuilt, levels, faults, record``
     - signoff run
   * - Outline and pins
     - 5,004,080 um2
     - 5,004,079 um2, release 1.4's pins
     - placement, goals, frozen
   * - Setup func at ss / tt / ff
     - met
     - +0.133 / +2.706 / +3.688 ns
     - slack
   * - Hold func at ss / tt / ff
     - met
     - +0.399 / +0.160 / +0.062 ns
     - slack
   * - Slew and capacitance
     - clean
     - clean (worst slew 1.279 ns at ss on a ``u_table`` address pin)
     - electrical
   * - Insertion delay and skew at ss
     - 3.5 ns, 0.6 ns
     - clk_core 2.832 to 3.306 ns (0.475 ns), clk_smp 2.993 to 3.374 ns
       (0.382 ns), both 0.543 ns
     - own clock_tree
   * - Port-register skew, func at ss
     - 0.5 ns on clk_core
     - 0.197 ns clk_core, 0.044 ns clk_host, 0.186 ns clk_smp
     - clocks
   * - Clock-pin slew at tt
     - 150 ps
     - 122.8 ps
     - clocks
   * - Static IR drop at ss
     - 3% per rail
     - 1.141% on VDD, 1.144% on VSS (18.3 mV) at 1.60 V
     - ir
   * - Standard-cell power at tt
     - 38.866 mW
     - 39.573 mW, goal missed (listed in ``signoff/pending``)
     - power_tt
   * - Own checks
     - pass
     - floorplan 51 of 51, hold (240 um2 of hold cells), utilization,
       four-state and scan (40 of 40 shifts, 6,607 flops) pass
     - own checks

Release 1.5 is signed off by R33 and is the hand-off. Its standard cells
draw 39.573 mW at tt: 5.05 mW less than release 1.4 and 3.04 mW less than
release 1.3's 42.610 mW, but 0.707 mW over the goal of 38.866 mW, which
stays a listed row in ``signoff/pending``.

11.3 Power by part
------------------

Sign-off's power check at tt with the workload's activity (mW):

.. list-table:: Standard-cell power at tt, release 1.4 and release 1.5
   :header-rows: 1

   * - Part
     - Release 1.4 (R31)
     - Release 1.5 (R33)
   * - Clock network
     - 16.656
     - 11.681
   * - Registers
     - 13.409
     - 13.400
   * - Combinational
     - 14.561
     - 14.492
   * - Standard cells
     - 44.625
     - 39.573
   * - Macros (estimate)
     - 81.33
     - 81.33
   * - Total
     - 125.96
     - 120.91

The clock network carries the whole saving: 238 gates switch where 994
copies did, and the second stages drive 238 gate clock pins and the leaf
buffers of free registers. Registers and combinational cells draw what
release 1.4's do within 0.1 mW, since the function, the placement and the
repair are the same. The miss that is left, 0.707 mW, is about what release
1.3's data-path recovery saved on release 1.2 (0.574 mW); it has not been
run on release 1.5.

11.4 Next steps
---------------

- Release 1.3's data-path recovery (``flow/power*.tcl``) on release 1.5's
  final database, towards the goal's last 0.707 mW.
- The second repair round names one cell of the first round's database,
  chosen from a listing of its sink arrivals that is not committed, as
  release 1.4's second round did; the clock balance on global-routing
  parasitics leaves the second stage of a late subtree too small for the
  extracted wires, and the balance does not yet take both domains together.
- The first repair round's detailed routing left three met1 spacing
  markers at the trunk-rule nets ``clk_core_tap_3_n_0_clk`` and
  ``clk_core_tap_5_n_4_clk``, which the round holds as special nets;
  sign-off's routing and DRC checks pass, and the markers were not
  analysed further (R33 section 5).
- The ECO releases 1.1 to 1.3 keep their IR figures at tt; only releases
  1.4 and 1.5 have been judged at ss.
- The RTL builds at ``LANES = 5`` but its peak search does not end there
  (a 4-bit bin index against 20 bins), so only 3 and 4 lanes work.
