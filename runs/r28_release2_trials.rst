.. ============================================================================
.. r28_release2_trials.rst  Release 2.0: trials T13 to T21, first routed trial
.. ============================================================================

==========================================================
R28: release 2.0, trials T13 to T21 and a routed trial
==========================================================

R27 (``runs/r27_release2.rst``) ended with no trial that kept every margin
of release 1.2 and with placements B and D congesting global routing. This
record holds the congestion maps of those runs read again, trials T13 to
T21, and detailed routing of T17. Trials are judged as in R27 section 4:
``scripts/release2/trial.py`` (calibrated power estimate; timing on the
flow's global routes with the platform's wire values). Release 1.2's
margins, which the targets keep: insertion 3.402 ns, skew 0.476 ns at ss,
clock-pin slew 142.6 ps at tt, setup +0.031 ns at ss, hold +0.052 ns (func)
and +0.077 ns (shift) at ff.

1 Congestion of placements B and D read again
=============================================

R27 put T12's congestion (placement D) down to the south-band first-stage
nets of taps 2 and 3, which carry the trunk rule, crossing the macro row.
The congestion reports of T12 and T7 (``congestion-25.rpt`` of each, read
by a short script that sums overflow by 100 um and 200 um squares and by
net name) do not bear that out:

- T12: 10,282 gcells' worth of overflow; 6,225 of it at x 1,600 to
  1,800 um, y 100 to 300 um, in and below the channel between ``u_sb1`` and
  ``u_table`` (x 1,548 to 1,634 um). The 921 nets there are data nets of
  the front end and the sample buffers (``u_frontend.component``,
  ``adc_data``, ``u_sb*.wdata*``, ``table_rdata*``, ``regs_tbl_wdata``);
  the trunk-rule tap nets appear 50 times among about 5,000 net entries.
  1,970 gcells over ``u_table`` (capacity 0) carry single data nets. In
  T12 each tap has at most one south-band first stage, so placing it below
  the macro row (R27's next step) would not take any crossing away: the tap
  net would cross instead.
- T7 (placement B): 117 of overflow, in a column at x 2,100 to 2,200 um
  through the whole north band (horizontal overflow of one track on gcells
  with 14 to 16 tracks, about 600 data nets crossing east to west there)
  and at the south edge by the ADC pins (x 1,600 to 1,700 um). The router
  turned the trunk rule off on ``clk_core_tap_2_s_0_clk`` and
  ``clk_smp_tap_2_s_0_clk`` there.

So placement B's congestion comes from its data, not from the clock
structure. Section 2 confirms it: neither two levels of first stages nor
first stages moved towards their loads cured it.

2 The trials
============

T13 to T16 and T20 start from placement B (release 2.0's committed
placement, ``build/flow/results/.../release2/3_place.odb``), T15, T17, T19
and T21 from placement A (R27's first placement with the pins in place).

- T13: two levels of first-stage buffers below each tap and band, as
  released, which a settings slip gave T13 to T15 (release 2.0's
  ``flow/release2/cts.mk`` had been changed to let the level count be set
  from outside, and the released value of two was read first; the setting
  is now ``CSU_R2_LOCAL_LEVELS``). Global routing needed 88 extra
  iterations and turned the trunk rule off on ``clk_core_tap_2_s_0_clk``
  and ``clk_core_tap_3_clk``; the leaves stood at 3.133 to 3.730 ns at ss
  before the balance, over the insertion margin. Stopped.
- T14: T13 with each first-stage buffer half way from its tap to the centre
  of its loads (``CSU_R2_FIRST_PULL=0.5``). 140 extra iterations, trunk
  rule off on four nets. Stopped.
- T15: T13 on placement A. Global routing converged (9 extra iterations),
  but gated leaves reached 3.824 ns at ss after the balance. Stopped: two
  levels cost about 0.4 ns of insertion.
- T16: one level, first stages half way to their loads, placement B. 192
  extra iterations, trunk rule off on three nets. Stopped.
- T17: the committed settings (one level, first stages beside the tap) on
  placement A. Figures in section 3.
- T18: T16's clock stage with global-routing layer adjustments of 0.35,
  0.35, 0.05 and 0.10 on met1 to met4 in place of the released 0.45, 0.35,
  0.10, 0.10 (``CSU_R2_GRT_ADJUST``). The first global routing converged
  (8 extra iterations, no overflow, trunk rule kept, 4.708 m of wire), but
  repair after it found 2,756 slew and 77 capacitance misses, inserted 506
  buffers and resized 2,523 cells, and the incremental routing after it
  ended with congestion (GRT-0116). Its leaves also stood at 2.984 to
  3.612 ns at ss after the balance: first stages moved out lengthen the tap
  nets.
- T19: T17's clock stage, with a clkbuf_16 leaf over the slew split in two
  on global-routing parasitics. The split made a net that the router's
  incremental update then failed on (signal 11 in ``repair_design``, in
  ``GlobalRouter::addDirtyNet``); the split is not kept in the global
  routing step, which now only lists such a leaf.
- T20: the committed clock stage on placement B with T18's layer
  adjustments. Global routing converged (10 extra iterations) and the
  balance left the leaves at 2.871 to 3.365 ns at ss, but it ended in the
  same router fault as T19 (its leaf split, on
  ``clk_u_regs_gate_gate_leaf_18``), so it was not judged.
- T21: T17 with at most 30 registers a leaf (``CSU_R2_LEAF_COUNT``), so the
  one leaf of 36 registers that broke the slew in T17 is split at the clock
  stage. Figures in section 3.

3 Figures at global routing
===========================

Figures of ``build/signoff/release2_trial_t17/summary.txt`` and
``build/signoff/release2_trial_t21/summary.txt`` (``scripts/release2/trial.py``
on each trial's global-routing database; build folder of this run, not
committed). Timing is on the flow's global routes with the platform's wire
values at every corner, after the flow's repair at global routing and
before any repair round.

.. list-table:: T17 and T21 at global routing against release 1.2's margins
   :header-rows: 1

   * - Figure
     - Release 1.2 (sign-off, R22)
     - T17
     - T21
   * - Gates, leaves, second stage, first stage, pads
     - 994 copies, 495 leaves, 215, 60, 238
     - 237, 492, 67, 51, 260
     - 237, 493, 67, 51, 258
   * - Standard-cell power, calibrated (goal 38.866 mW)
     - 43.184 mW
     - 39.742 mW (-0.876)
     - 39.759 mW (-0.893)
   * - Clock network (estimate, muxes to leaf nets)
     - 17.39 mW
     - 12.27 mW
     - 12.23 mW
   * - Other cells (estimate)
     - 15.34 mW
     - 16.68 mW
     - 16.73 mW
   * - Insertion clk_core at ss (at most 3.402 ns)
     - 2.926 to 3.402 ns
     - 2.873 to 3.252 ns
     - 2.876 to 3.352 ns
   * - Skew clk_core / clk_smp at ss (at most 0.476 ns)
     - 0.476 / 0.330 ns
     - 0.379 / 0.319 ns
     - 0.476 / 0.378 ns
   * - Clock-pin slew at tt (at most 142.6 ps)
     - 142.6 ps
     - 143.8 ps (``clk_smp_leaf_32``, 36 registers)
     - 130.4 ps
   * - Setup func at ss (at least +0.031 ns)
     - +0.031 ns
     - +0.140 ns
     - +0.275 ns
   * - Hold at ff, func and shift (at least +0.052, +0.077 ns)
     - +0.052, +0.077 ns
     - +0.065, +0.081 ns
     - +0.074, +0.081 ns
   * - Gate delay CLK to GCLK at ss
     - not measured
     - 0.361 to 0.602 ns
     - 0.373 to 0.600 ns

T17 keeps every margin but the clock-pin slew, which one leaf of 36
registers (a clkbuf_16 whose load the estimate put within 100 fF) breaks by
1.2 ps; the next worst leaf held 27 registers and 0.197 ns at ss. T21 caps a
leaf at 30 registers and keeps every margin at this estimate, skew exactly
at release 1.2's 0.476 ns: splitting that leaf moved the latest leaf before
the balance from 3.145 to 3.219 ns, and the balance padded the rest up to
it. Both miss the power goal by 0.88 to 0.89 mW and draw about 2.85 mW less
than release 1.3 (42.610 mW), so by the issue's terms T21 is the structure
to route, with the goal as a listed miss. The cells outside the clock
network still draw 1.3 to 1.4 mW more than release 1.1's at the same stage:
placement A splits lanes 0 and 2 across the macro row (R27 section 4.1),
and the placements that keep them together do not route globally (sections
1 and 2).

Placement A was made again by the committed flow: with
``CSU_R2_FIRST_PLACE_PINS=1`` (now the default in
``flow/release2/config.mk``), the release 2.0 floorplan and the Makefile's
placement steps at four threads gave every one of the 90,124 instances the
place it has in T8's, T17's and T21's placement (compared instance by
instance). The clock stage and global routing of T21 are the committed
settings; ``make release2-grt`` itself was not run in this record.

4 Detailed routing of T17
=========================

Detailed routing runs the ORFS steps of ``make release2``'s route rule
(``do-5_2_route do-5_3_fillcell do-5_route``) on a trial's folder, with
release 2.0's settings, eight threads.

- T17: detailed routing reached 0 violations in its ninth iteration (38 min,
  3.766 m of wire). The antenna check then found 819 violations; the first
  antenna round left 84 nets (94 pins) over, and the second round's repair
  stopped with GRT-0183 (heap underflow in 3D maze routing) on the data net
  ``lane[0].u_lane/net8942``, the router fault that stopped T9 and T10 in
  global routing (R27). No routed database was written.

- T21: detailed routing reached 0 violations (50 min at six threads beside
  other runs); the antenna check found 819 violations, and the first
  antenna round's repair stopped with GRT-0183 on the data net
  ``lane[0].u_lane/_1981_``. No routed database was written.
- T21n: T21's global-routing database routed again with
  ``SKIP_ANTENNA_REPAIR_POST_DRT=1`` (no antenna repair in the routing
  step): 0 violations in 36 min at eight threads, 3.767 m of wire. The
  released repair round (``flow/eco.tcl``) then ran on sign-off's
  extraction of it; it holds the 94 trunk-rule nets as special nets while
  it routes, and mends antennas in rounds of its own.

- Sign-off's power check on T21n's routed database (``signoff run
  signoff/hawkweed_csu_release2.toml --only power -D stage=t21n_5_route``,
  its own extraction and the workload's activity on this netlist): 121.144
  mW in all, 81.330 mW of it the macros, so 39.814 mW of standard cells
  (clock network 11.199, registers 13.102, combinational 15.512 mW, against
  release 1.2's 16.118, 12.987 and 14.079 mW). The estimate at global
  routing had given 39.759 mW: the calibration made on release 1.2 holds on
  this structure within 0.055 mW. The goal of 38.866 mW is missed by 0.948
  mW; release 1.3 drew 42.610 mW and release 1.2 43.184 mW.
- The repair round on sign-off's extraction of T21n found setup +0.458 ns
  at ss and hold +0.052 ns at ff in func (its own figures), no endpoint
  below zero and one capacitance miss, changed no cell, and so routed
  nothing and ran none of its antenna rounds; 796 nets were still over the
  antenna ratio.
- ``flow/release2/antenna.tcl`` (new): antenna rounds on the routed
  database with eco.tcl's hold of the 80 trunk-rule nets as special metal
  and its router call. Round 1 (14 min at ten threads): repair_antennas
  without a router fault, detailed routing to 0 violations, 142 nets left.

  Round 2: 37 nets left (22 min); round 3: 9; round 4: 6; round 5: 1, and
  ORFS allows five rounds (``MAX_REPAIR_ANTENNAS_ITER_DRT``). The one net
  left is ``net13107``: at ``_33342_/A1`` (mux2_2) its met1 side-area ratio
  is 630.75 against 400 (the check's report in the trial's build folder).
  The five rounds took 58 min at ten threads; the result was then written
  with fill and global connection, and ORFS's final report and GDS made
  from it.
  The committed ``flow/release2/antenna.tcl`` differs from the one that
  ran in one step: it copies the repair round's constraints to its result,
  where T21n's wrote constraints of its own without clocks, which only
  ORFS's final report read (sign-off reads ``constraints/``).

.. image:: r28_t21n_routed.png
   :alt: T21n's final database, cells coloured by unit

T21n's final database, drawn by ``scripts/layout_picture.py`` from
``scripts/layout_dump.tcl``: lane 0 red, lane 1 orange, lane 2 yellow,
clock-tree cells cyan, macros grey. Parts of lanes 0 and 2 stand below the
macro row, as on every placement A.

5 Next steps
============

In ``doc/releases.rst`` section 9.4. The flow now holds T21n's steps:
``flow/release2/config.mk`` routes without antenna repair and the
Makefile's ``release2`` rule runs ``flow/release2/antenna.tcl`` after the
repair round; ``make release2`` itself has not run with them.

Weaknesses found in this record: the skew at global routing equals
release 1.2's margin (0.476 ns) with nothing to spare; the repair round
found one capacitance miss and left it (it rebuilds only nets over their
limits by its own margins); the antenna rounds do not converge to zero
within ORFS's five (section 4); ``duplicates`` finds
``flow/release2/antenna.tcl``'s section reader in
``flow/release2/clock_tree.tcl`` and its loop and result steps in
``flow/eco.tcl``, ``flow/power.tcl`` and ``flow/qualify.tcl`` (left as
they are: the released files are not changed, and the new file is the one
that ran).

6 Sign-off and own checks of T21n
=================================

``signoff run signoff/hawkweed_csu_release2.toml -D stage=t21n_6_final``
on T21n's final database (``6_final.odb`` of the trial folder, linked into
``release2/`` under that stage name, with ``release2/6_final.gds`` linked
to the trial's GDS), twelve jobs, from 02:20; output
``build/signoff/hawkweed_csu_release2_t21n``.

Verdict (last line of the run): ``SIGNOFF FAIL hawkweed_csu_release2 (not
signed off): 27 passed; failed: antenna, electrical, record; open: goals;
not applicable: rebuilt, levels, faults``.

- antenna: 24 nets over a rule. 23 are trunk-rule nets (13
  ``clk_core_tap_*_n_*``, 5 ``clk_core_tap_*_s_*``, one trunk net, one
  clk_host and three clk_smp first-stage nets, on met3, ratios up to 492
  against 400), which ``flow/release2/antenna.tcl`` held as special metal,
  so neither its repair nor its check saw them; the released flow mends
  them with the antenna repair at global routing, which release 2.0 turned
  off after GRT-0183 (R27). The 24th is ``net13107`` (section 4).
- electrical: 23 pins over the 1.5 ns slew limit at ss in func and shift,
  the worst ``ANTENNA_3764/DIODE`` and ``ANTENNA_3761/DIODE`` at 1.572 ns:
  diodes that the antenna rounds added after the repair round, which
  therefore never saw them.
- record: no row for ``hawkweed_csu_release2`` in ``runs/signoff.csv``; a
  trial database is not recorded.
- goals: standard-cell power 39.835 mW against 38.866 mW (listed in
  ``signoff/pending``).
- Passed, among others: drc (0 violations), lvs, routing, frozen (pins and
  outline against release 1.2), equiv, gatesim, bench, coverage (99.7% of
  lines, 98.9% of branches), mutants, ir (0.961%, 17.3 mV), slack (setup
  +0.417 / +2.839 / +3.755 ns at ss / tt / ff in func; hold +0.367 / +0.126
  / +0.052 ns func and +0.400 / +0.126 / +0.052 ns shift), clocks
  (clock-pin slew 124.0 ps at tt, port skew 0.249 ns), power (121.166 mW in
  all, 81.331 mW of it the macros, clock network 11.220 mW).

The own checks ran with ``make own-checks`` on the same database and on
that run's extraction (``OWN_SPEF``), each as in ``signoff.mk``:

.. list-table:: Own checks of T21n against release 1.2
   :header-rows: 1

   * - Check
     - T21n
     - Release 1.2 (R22)
   * - utilization
     - PASS (48.74% over the core, die unchanged and equal to the frozen one)
     - PASS
   * - check-floorplan
     - PASS, 51 of 51 (a first call failed for want of the synthesis and floorplan databases in the trial folder, copied from ``release2/`` before the second)
     - PASS, 51 of 51
   * - fourstate
     - PASS
     - PASS
   * - scan
     - PASS, 40 of 40 chain shifts, 6,506 flops
     - PASS, 40 of 40, 6,506 flops
   * - clock_tree
     - PASS: clk_core 2.729 to 3.249 ns, skew 0.519 ns; clk_smp 2.811 to 3.232 ns, skew 0.420 ns; both 0.519 ns
     - PASS: clk_core 2.926 to 3.402 ns, skew 0.476 ns; both 0.476 ns
   * - hold
     - PASS: 243 um2 of hold cells (0.04%); worst at ff 0.052 ns in func and in shift (``u_sequencer.state[2]`` scan input)
     - PASS: 350 um2 (0.06%); +0.052 ns func, +0.077 ns shift at ff

Two margins of release 1.2 are given away on the routed database: the skew
(0.519 ns against 0.476 ns; the estimate at global routing had said 0.476
ns, and sign-off's extraction puts the earliest clk_core leaves 0.15 ns
earlier, at 2.729 ns) and the hold in shift at ff (0.052 ns against 0.077
ns: the released repair round repairs hold to ``HOLD_SLACK_MARGIN``, 0.05
ns in ``flow/config.mk``, which 0.052 ns already meets, so it changed
nothing, section 4). A release 2.0 repair margin of at least 0.077 ns
would take both back to release 1.2's.
