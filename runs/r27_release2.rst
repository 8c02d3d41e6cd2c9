.. ============================================================================
.. r27_release2.rst       Release 2.0: measurement, calibration and trials
.. ============================================================================

=========================================================
R27: release 2.0, a clock structure designed for power
=========================================================

Release 2.0 implements release 1.2's function again through the whole flow,
on the released floorplan, with a clock structure designed for power
(plan section 13, review items V1 to V5 in ``doc/design_review.rst``
section 7). This record holds the measurement of release 1.2 that the
structure was ranked from, the calibration of the power estimate that
judges a trial at global routing, the expected saving of each lever written
before any trial, and the trials.

1 Release 1.2's clock power by part
===================================

``scripts/power/clock_power.tcl`` on release 1.2's final database (R22's
sign-off folder: its export of the database, its extraction at tt, its
workload activity, its macro views and port loads). It walks the clock nets
from the four clock ports and sums sign-off's per-instance power by part.
Its total of standard cells, 43.1842 mW, equals sign-off's
``power_mw - macro_power_mw`` of R22 (43.18416881 mW); no pin lacks the
workload's activity. The switching of a net is counted at its driver, so a
leaf row holds the switching of the register clock pins and the wire below
it. The last row is the registers' internal power with only their clock pin
toggling (every other pin of theirs held still in a second pass).

.. list-table:: Release 1.2 by part of the clock network (R22, tt, workload)
   :header-rows: 1

   * - Part
     - Cells
     - Internal (mW)
     - Switching of the net driven (mW)
     - Sum (mW)
   * - clock muxes and clk_scan feed
     - 7
     - 0.009
     - 0.020
     - 0.029
   * - trunk and taps
     - 34
     - 0.198
     - 0.808
     - 1.006
   * - first stage
     - 60
     - 0.470
     - 1.501
     - 1.971
   * - second stage
     - 215
     - 1.092
     - 3.244
     - 4.337
   * - balance pads
     - 238
     - 0.407
     - 0.196
     - 0.603
   * - clock gate copies (``sdlclkp_4``)
     - 994
     - 3.761
     - 1.751
     - 5.513
   * - leaf buffers
     - 495
     - 1.237
     - 1.423
     - 2.660
   * - clock network, sum
     - 2,043
     - 7.174
     - 8.943
     - 16.117
   * - registers and latches (all pins)
     - 6,508
     - 11.706
     - 1.280
     - 12.987
   * - of which clock pins only
     - 6,508
     - 10.599
     - (in the leaf rows)
     - 10.599

The second-stage row is the largest part of the network: its nets reach
994 gate copies, whose clock pins alone (4.486 fF each) switch 1.16 mW
(0.5 C V\ :sup:`2` at 160 million transitions a second). A closed gate copy
still draws 2.2 uW, an open one 4.8 uW of internal power and 2.5 to 3.1 uW
on its net.

Duty of the seven gate enables under the workload, as the share of clock
cycles in which the gate passes a pulse (GCLK transitions over CLK
transitions, equal on every copy of a gate):

.. list-table:: Clock gates of release 1.2 under the workload (R22)
   :header-rows: 1

   * - Gate
     - Copies
     - Registers
     - Open
   * - ``lane[0].u_gate.gate``
     - 139
     - 749
     - 62.0%
   * - ``lane[1].u_gate.gate``
     - 143
     - 748
     - 62.0%
   * - ``lane[2].u_gate.gate``
     - 145
     - 748
     - 62.0%
   * - ``u_center_gate.gate``
     - 181
     - 743
     - 62.0%
   * - ``u_peak_gate.gate``
     - 170
     - 609
     - 0.98%
   * - ``u_tracker_gate.gate``
     - 144
     - 655
     - 0.45%
   * - ``u_regs_gate.gate``
     - 72
     - 340
     - 3.79%

2 Calibration of the estimate at global routing
===============================================

A trial is judged at global routing, where neither sign-off's extraction
nor its activity of release 1.2 can serve: net names differ. The estimate
(``scripts/power/clock_power.tcl`` with ``CSU_PARASITICS=route``) drops
every routed wire of the database, routes it globally in its own session
with the flow's layer adjustments and layers, takes the flow's estimate of
those routes with the platform's wire values, and the workload's activity
of the database's own netlist. On release 1.2's final database, with its
own activity from R22's sign-off, it gives 45.8661 mW of standard cells
against sign-off's 43.1842 mW: the estimate is 2.682 mW (6.2%) high. By
part, the switching of every net is higher (platform wire values over the
extraction's); internal power moves by under 0.15 mW.

.. list-table:: Estimate at global routing against sign-off, release 1.2
   :header-rows: 1

   * - Part
     - Sign-off extraction (mW)
     - Global-routing estimate (mW)
   * - trunk and taps
     - 1.006
     - 1.190
   * - first stage
     - 1.971
     - 2.139
   * - second stage
     - 4.337
     - 4.497
   * - balance pads
     - 0.603
     - 0.683
   * - clock gate copies
     - 5.513
     - 5.907
   * - leaf buffers
     - 2.660
     - 2.938
   * - registers and latches
     - 12.987
     - 13.146
   * - other cells
     - 14.079
     - 15.335
   * - standard cells
     - 43.184
     - 45.866

A trial's calibrated figure is its estimate times 43.1842 / 45.8661
(0.9415). The goal, 38.866 mW, is then an estimate of 41.28 mW. The factor
was measured once on release 1.2, whose structure differs from a trial's;
how far it holds for another structure is not known until a trial is routed
and signed off.

A trial's activity comes from sign-off's power check run on the trial
database (``--only power -D stage=5_1_grt``): the check simulates the
workload on the trial's own netlist and writes the activity, and then fails
on extraction, since the database has no detailed routes. Only the activity
file is used, and the simulation must have printed ``BENCH PASS``.

3 Expected saving of each lever
===============================

Worked out from section 1's figures, with the library's internal energy of
each cell and 0.5 C V\ :sup:`2` for a net at 160 million transitions a
second (times the gate's open share below a gate), and with the counts that
``flow/release2/clock_tree.tcl`` gave on release 1.1's placement (226
gates, 485 leaf buffers, 65 second-stage buffers, 47 first-stage buffers).
The estimates were made before the first trial's figures were read and are
given here unchanged. Savings are of standard-cell power at tt; the goal
asks for 4.318 mW.

.. list-table:: Expected saving by lever, before the trials
   :header-rows: 1

   * - Lever (plan section 13)
     - Release 1.2 (section 1)
     - Expected after it
     - Expected saving
   * - Gates above the leaves: 994 gate copies become about 230 gates of one or two leaf buffers each; the second-stage nets lose 760 gate clock pins
     - gate copies 5.513 mW and 1.16 mW of second-stage switching into their clock pins
     - gates about 1.9 mW, new leaf buffers below gates about 1.1 mW internal, their nets about 2.1 mW, gate clock pins 0.27 mW
     - about 1.3 mW
   * - Larger leaves: free registers in clusters bounded by load (100 fF) and span rather than 8
     - 495 leaf buffers, 2.660 mW
     - about 190 leaf buffers; clkbuf_16 and clkbuf_8 draw 10.9 and 6.5 uW against clkbuf_4's 2.5 uW, so internal power rises; more wire per leaf
     - -0.3 to +0.4 mW (uncertain sign)
   * - Stage buffers and pads sized to their load
     - second stage 3.18 mW (without the gate clock pins), first stage 1.971 mW, pads 0.603 mW
     - about 67 second-stage buffers 2.4 mW, first stage 2.35 mW, pads about 0.3 mW
     - about 0.7 mW
   * - Release 1.3's data-path recovery as the last stage
     - R25: 0.574 mW on release 1.2
     - the same order
     - about 0.6 mW
   * - Balance at two corners
     - none (a hold margin, not a power lever)
     - hold buffers stay about as many
     - about 0
   * - Sum
     -
     -
     - about 2.3 to 3.0 mW, short of 4.318 mW by 1.3 to 2.0 mW

The registers' clock pins (10.60 mW) and the switching of the register
pins and wire below each leaf (about 3.2 mW) stay with any tree, since the
register count and the gating are the RTL's. So the expectation before the
trials was a miss of the goal by one to two milliwatts.

4 Trials at global routing
==========================

Each trial is the flow variant ``release2`` through global routing
(``make release2-grt`` for the committed settings; the others the same ORFS
steps from the same placement with the settings named, in flow variants of
their own), judged by ``scripts/release2/trial.py``: the calibrated power
estimate of section 2, and ``scripts/release2/trial_timing.tcl`` in func and
shift at ss, tt and ff on the flow's own global routes (platform wire
values at every corner, so these slacks are estimates ahead of routing).
Insertion and skew are over every register clock pin of a domain at ss;
clock-pin slew is the slowest register clock pin at tt. Release 1.2's
margins, which the targets keep, are 3.402 ns, 0.476 ns, 142.6 ps, +0.031 ns
setup at ss and +0.052 ns (func) and +0.077 ns (shift) hold at ff.

4.1 The trials
--------------

- T1: the committed structure of ``flow/release2/cts.mk`` at first: leaves
  of up to 100 fF within 150 um (clkbuf_8 up to 60 fF, clkbuf_16 above),
  gates of up to two leaves within 30 fF, second-stage clkbuf_16 buffers of
  up to eight leaves, eight loads a first-stage buffer, and the released
  balance's order (pads, then sizes) with its walk replaced. Placement A:
  the first global placement with the pins in place.
- T2: smaller leaves of clkbuf_8 only (up to 60 fF) and clkbuf_8 second
  stages, on placement A.
- T3: T1 with the balance of T4 below, on placement A; stopped in its clock
  stage when placement A's split lanes were found (section 4.1), and not
  repeated (T8 takes its place with the later settings).
- T4: T1's leaves with gates of up to three leaves within 45 fF and 120 um,
  twelve loads a first-stage buffer, and the balance with sizes before
  pads and leaves kept at clkbuf_4 or larger, on placement A.
- T5 and T6: T1's and T4's structures with that balance on placement B,
  whose first global placement is made without the pins as the released
  flow makes it (``flow/release2/place_stitch.tcl``).
- T7: T5 with clkbuf_8 leaves only up to 45 fF, and leaves made smaller by
  the balance (any leaf, sizes before pads) only down to clkbuf_4 and while
  their output slew at ss stays within 0.20 ns.
- T8 and T9: T7's settings on placement A (T9 with twelve loads a
  first-stage buffer).
- T10: T8 with leaves made smaller by the placement balance only within
  0.17 ns, and on global-routing parasitics each leaf whose slowest clock
  pin at ss is over 0.20 ns made one size larger (with the balance's own
  clock-wire values still in force when it measured: none was).
- T11: T10's clock settings on placement C: the first global placement
  without the pins, then every register and clock gate moved to its
  namesake's place in release 1.2's final database (6,513), every other
  cell to the mean place of its placed neighbours (three passes), the
  chains stitched on that, and the timing-driven placement started from
  there (``flow/release2/global_place.tcl`` drops ORFS's centred initial
  placement for ``-skip_initial_place``), so that the units keep release
  1.2's arrangement, which routes. Two earlier starts of T11 were stopped:
  with ORFS's centred start the seed was lost, and seeding every cell by
  name put the logic cells at the places of other cells of the same made-up
  name (a start with 23.5 m of half-perimeter wire, against 5.0 m from the
  registers alone). The third start was stopped too: the timing-driven
  placement's first repair, which the placer runs at once because the
  seeded start is already below its overflow thresholds (0.52), printed no
  progress in 22 minutes on the cells still stacked at their neighbours'
  mean places, where it takes about 5 minutes on a spread placement.
- T12: T11 with the placement not timing-driven (``GPL_TIMING_DRIVEN=0``),
  so that the placer spreads the seeded start before the flow's repair
  step after it (placement D). All three lanes stand in the north band
  (at least 95% of each lane's cells above y = 594 um), as in release 1.2, with 186 gates, 460
  leaves and 59 second stages, leaves at 2.732 to 2.951 ns at placement.
  Global routing congested as on placement B: after two rounds of extra
  iterations it had turned the trunk rule off on two nets
  (``clk_core_tap_2_s_0_clk``, ``clk_smp_tap_2_s_0_clk``), and the
  congestion map held 3,375 cells over, most at x 2,000 to 2,200 um from
  y 400 to 700 um and at x 1,600 to 1,700 um by the south edge; the run was
  stopped. Both spots lie where the south-band first-stage nets of taps 2
  and 3, which carry the trunk rule, cross the macro row: with one level of
  first stages, each band of a tap has up to three of them (the released
  two-level tree about 1.4), each starting beside its tap in the north
  band.

Placement A put parts of lanes 0 and 2 in the south band, below the macro
row, and the scan chains, stitched on that first placement, held them
there: lane 0 drew 3.533 mW against 2.420 mW in release 1.1 at the same
stage (its global-routing database with the same estimate, 45.78 mW in
all), most of it in 86 long-wire ``buf_16`` repeaters that
release 1.1's lane 0 does not have. Placement B keeps lane 0 in the north
band; 5% of lane 2's cells still stand south of the row.

.. image:: r27_t8_placed.png
   :alt: T8 at global routing, cells coloured by unit

T8 at global routing (placement A), drawn by ``scripts/layout_picture.py``
from ``scripts/layout_dump.tcl``: lane 0 red, lane 1 orange, lane 2 yellow,
clock-tree cells cyan, macros grey. The parts of lanes 0 and 2 below the
macro row stand under the fifth and sixth macros from the west.

4.2 Results
-----------

Power is the calibrated estimate at tt (section 2), its margin against the
goal of 38.866 mW, and the estimate's parts (internal plus switching, mW).
Timing is on the flow's global routes before any repair round: setup at ss
and hold at ff are the worst of all endpoints, insertion and skew are
clk_core's at ss.

.. list-table:: Trials at global routing
   :header-rows: 1

   * - Trial
     - Placement
     - Gates, leaves, second stage, first stage, pads
     - Power (calibrated), margin
     - Clock parts (first, second, pads, gates, leaves)
     - Insertion, skew
     - Clock-pin slew at tt
     - Setup func at ss
     - Hold at ff, func and shift
   * - T1
     - A
     - 234, 492, 67, 50, 286
     - 39.947 mW, -1.082
     - 2.202, 0.735, 0.647, 1.266, 6.416
     - 2.880 to 3.344 ns, 0.464 ns
     - 168.9 ps
     - +0.180 ns
     - +0.045, +0.078 ns
   * - T2
     - A
     - 315, 739, 80, 62, 340
     - 40.938 mW, -2.072
     - 2.596, 0.815, 0.715, 1.740, 6.436
     - 2.895 to 3.351 ns, 0.455 ns
     - 168.6 ps
     - +0.210 ns
     - +0.080, +0.080 ns
   * - T4
     - A
     - 173, 492, 67, 33, 328
     - 39.372 mW, -0.506
     - 1.644, 0.666, 0.692, 1.114, 6.507
     - 2.936 to 3.414 ns, 0.478 ns
     - 150.9 ps
     - -0.181 ns
     - +0.057, +0.081 ns
   * - T5, T6, T7
     - B
     - 241, 179 and 245 gates; 490 leaves
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - T8
     - A
     - 237, 492, 67, 51, 257
     - 39.693 mW, -0.827
     - 2.216, 0.669, 0.497, 1.267, 6.307
     - 2.873 to 3.263 ns, 0.390 ns
     - 152.6 ps
     - +0.001 ns
     - +0.060, +0.070 ns
   * - T9
     - A
     - 237, 492, 67, about 35
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached

What the trials show:

- The structure holds its timing where the plan put it. With gates of up to
  two leaves (T1, T8) the gate row takes 0.35 to 0.60 ns at ss and clk_core
  stays within release 1.2's 3.402 ns; gates of up to three leaves (T4)
  take 0.38 to 0.63 ns and reach 3.414 ns, over it, with setup at ss at
  -0.181 ns (V1). At ff the balance keeps gated and free leaves within
  0.03 ns of each other in every trial (V2).
- Against release 1.2 at the same estimate (section 2), the clock network
  (muxes to leaf buffers) draws 11.75 to 13.46 mW in place of 17.39 mW:
  gate copies and second stages fall from 10.40 mW to 1.8 to 2.6 mW, and
  leaf buffers and their nets rise from 2.94 mW to 6.3 to 6.5 mW, since
  they now carry the registers and wire that the gate copies drove. The
  saving is 3.9 to 5.6 mW of estimate, 3.7 to 5.3 mW calibrated, about what
  the goal asks for.
- The cells outside the clock network and the registers draw more than in
  release 1.1 at the same stage and estimate: 16.75 to 16.80 mW against
  15.32 mW. On placement A most of that is lane 0 (section 4.1). So none of
  the trials reaches the goal: the best, T4, misses it by 0.51 mW and
  breaks the insertion and setup margins, and T8, which keeps insertion and
  skew, misses it by 0.83 mW.
- Smaller leaves do not pay (T2): 739 leaves of clkbuf_8 draw the same leaf
  power as 492 of clkbuf_8 and clkbuf_16, and need 315 gates and 62 first
  stages.
- The clock-pin slew target is missed in every trial that reached global
  routing: leaves of clkbuf_8 that the estimate put under 60 fF (T1, T2,
  T4) or that the placement balance made smaller within 0.20 ns of output
  slew at ss (T8) reach 151 to 169 ps at tt on global-routing parasitics,
  over the limit of 150 ps. In T8, 204 register clock pins below eleven
  leaves are over 142.6 ps.
- Placement B, made as the released flow makes it, does not route: global
  routing of T5, T6 and T7 ran eight rounds of 30 extra iterations each,
  turned the trunk rule off on eight trunk, tap and first-stage nets
  (GRT-0273), and still had 33 congested cells of 6.9 um near clk_core's
  tap 3 (x 2,100 to 2,200 um, north band) and at the ADC pins, where the
  sequencer, writer, register file and tracker stand closer together than
  on placement A. The runs were stopped after 45 to 53 minutes.
- T9 (twelve loads a first-stage buffer) ended in global routing with
  GRT-0183 (heap underflow in 3D maze routing) on the trunk-rule net
  ``clk_core_tap_2_s_0_clk``, after antenna repair; its leaves had reached
  3.114 ns at placement against T8's 2.962 ns. T10 ended the same way on
  ``clk_core_tap_3_n_3_clk``, after the balance on global-routing
  parasitics had found no leaf over 0.20 ns at ss (it measured with the
  balance's clock-wire values; the committed repair now measures with the
  platform's). The fault is the router's (OpenROAD issues 10156 and
  10273), so ``flow/release2/global_route.tcl`` now ends global routing
  without antenna repair; that has not run in a whole trial.
