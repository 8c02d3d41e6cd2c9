.. ============================================================================
.. r18_release.rst         Release run: clock balance on clock-wire values
.. ============================================================================

=====================================
R18 Release run
=====================================

1 Run
=====

R18 is R17's flow with one change to the clock trees: the balance reads the
clock wires with a capacitance fitted to R17's extraction (commits
``6e53a35`` and ``6488ecf``), and the balancing pads join the supply nets
before they are held. Synthesis, floorplan and placement are those of R17:
their content stamps matched the files of ``6488ecf``, so the run started
at the clock stage in a copy of R17's build folder. ``make gds`` ran at 8
flow threads, and ``make signoff`` at 11 sign-off jobs from ``8c3cd46``,
which removes the two pending rows that R18 leaves empty (section 5). The
commits between ``6488ecf`` and ``8c3cd46`` change documents, a script
outside the flow and the pending file only.

.. list-table:: Stages of R18
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis, floorplan, placement
     - from R17 (25.5 min there)
   * - Clock trees and repair
     - 5.3 min
   * - Global routing, balancing (about 26 min), repair, antenna repair
     - 37.0 min
   * - Detailed routing (0 violations at iteration 8, two antenna rounds)
     - 45.7 min
   * - Fill, final report, GDS
     - 4.1 min
   * - ECO stage (sign-off's extraction of base included)
     - 6 min
   * - Whole sign-off run
     - 49 min at 11 jobs (first), 56 min at 12 jobs (second)
   * - Own checks
     - about 12 min
   * - Hand-off views
     - about 4 min

2 Cause
=======

R17's routed trees missed the insertion limit by 0.029 ns and the skew
limit by 0.047 ns, although the balance on global-routing parasitics had
brought every leaf driver to within 0.37 ns. The global-routing estimate
of R17 was compared with sign-off's ss SPEF cell by cell. Every tap and
leaf arrived earlier in the SPEF than in the estimate, and the error grew
with the length of trunk behind it, as the leaf figures below show.

.. list-table:: Leaf arrival, SPEF minus global-routing estimate, R17 (ns)
   :header-rows: 1

   * - Tap
     - Leaves
     - Mean
     - Range
   * - clk_core tap 0
     - 2
     - -0.310
     - -0.314 to -0.306
   * - clk_core tap 1
     - 87
     - -0.190
     - -0.251 to -0.163
   * - clk_core tap 3
     - 260
     - -0.088
     - -0.186 to -0.035
   * - clk_core tap 4
     - 219
     - -0.119
     - -0.172 to -0.054
   * - clk_core tap 7
     - 1
     - -0.263
     - --
   * - clk_smp tap 3
     - 54
     - -0.055
     - -0.105 to 0.002

The wire delays themselves agreed within a few ps. The error lay in the
load that the trunk and first-stage cells drive: the long trunk nets carry
0.64 to 0.79 of the capacitance that the platform's met3 value gives them
(``clk_core_trunk_b0_clk``, 1,214 um: 0.246 pF estimated, 0.177 pF
extracted). ``scripts/clock_wire_caps.py`` fitted R17's extracted clock
nets to their routed length per layer:

.. code-block:: text

   Nets         Count    met1    met2    met3    met4  per net  (fF/um, fF)
   platform             0.172   0.136   0.215   0.148
   trunk rule      94   0.126   0.191   0.149   0.172     5.38
   other clock   1020   0.149   0.219   0.165   0.223     0.26

The trunks run east and west on met3, so the far taps were estimated up to
0.2 ns late. The balance took the latest leaf as its target and slowed the
rest to it, and after routing the far taps' leaves came out early
(``u_writer.wr_en[0]`` at 2.881 ns) while the padded middle ones ran late
(``u_sequencer.pass_bank`` at 3.529 ns).

3 Fix
=====

``flow/clock_balance.tcl`` sets met3 and met4 to the clock nets' own
capacitance while it balances (0.156 and 0.192 fF/um, the length-weighted
mean of both kinds of clock net, ``flow/cts.mk``), on placement and on
global-routing parasitics, and sources the platform's values again when it
ends. Timing repair and every other step keep the platform's values. A
first try passed only a capacitance to ``set_layer_rc``, which then set the
resistance to zero (``[WARNING EST-0010] Clock horizontal wire resistance
is 0``), and was stopped at the clock stage. The balance also runs
``global_connect`` before it holds its pads, so the flow leaves no pad's
supply pins off their nets.

The balancing steps gave the leaf-driver spreads below at ss, each read
with the balance's own wire values.

.. list-table:: Balancing in R18 against R17
   :header-rows: 1

   * - Step
     - R17 before
     - R17 after
     - R18 before
     - R18 after
   * - Clock stage, placement parasitics
     - 1.933 to 3.215 ns
     - 2.962 to 3.225 ns
     - 1.873 to 3.003 ns
     - 2.776 to 3.012 ns
   * - Global routing
     - 2.908 to 3.433 ns
     - 3.071 to 3.442 ns
     - 2.815 to 3.277 ns
     - 2.928 to 3.285 ns

With the clock nets' values the global-routing estimate lies within 0.02 to
0.10 ns of the SPEF at the mean leaf of each tap (0.165 ns on the two
leaves of clk_core tap 0), against 0.06 to 0.31 ns in R17.

4 Routed trees
==============

The own clock-tree check on the routed database with sign-off's ss SPEF
gives the figures below.

.. list-table:: Clock trees at ss, routed (own check)
   :header-rows: 1

   * - Figure
     - R17
     - R18
     - Limit
   * - clk_core insertion min / mean / max
     - 2.881 / 3.222 / 3.529 ns
     - 2.907 / 3.143 / 3.367 ns
     - 3.5 ns
   * - clk_core skew
     - 0.647 ns
     - 0.460 ns
     - 0.6 ns
   * - clk_smp insertion max
     - 3.501 ns
     - 3.351 ns
     - 3.5 ns
   * - clk_smp skew
     - 0.442 ns
     - 0.311 ns
     - 0.6 ns
   * - Skew over both domains
     - 0.647 ns
     - 0.460 ns
     - 0.6 ns
   * - Tap to leaf, clk_core
     - 1.371 to 2.440 ns
     - 1.399 to 2.282 ns
     - --

At the clock stage, read with the platform's wire values as the own check
does, clk_core spans 2.896 to 3.246 ns (skew 0.350 ns) and clk_smp 2.999
to 3.244 ns. The routed clk_core sinks lie between 2.994 and 3.341 ns for
98% of them. The earliest five (2.907 to 2.918 ns) hang on three
``clkbuf_2`` leaves of two registers each, two of ``u_writer`` under tap 3
and the one of ``u_writer.wr_en[0]`` under tap 0, which can be made no
slower on global-routing parasitics. The latest (3.366 to 3.368 ns) hang
on two padded ``clkbuf_4`` leaves under tap 4.

5 Sign-off
==========

The ECO stage started from setup +0.115 ns at ss and hold +0.053 ns at ff
(sign-off's SPEF of base, flow constraints), found no setup or hold miss,
changed no cell and wrote the routed database as its result. A first
whole run, stopped early, showed ``electrical`` failing only because
nothing failed under its pending row (``nothing fails under the pending row
hawkweed_csu:electrical:slew/*: remove the row``): the detoured ``din0[6]``
net of R17 does not recur in R18's routing. That row and the clock-tree row
were removed (``8c3cd46``).

The whole run on ``8c3cd46`` took 49 min at 11 jobs and ended with
``SIGNOFF FAIL hawkweed_csu (not signed off): 30 passed; failed: record``.
Every design check passed. ``record`` failed on one figure,
``excepted_endpoints: 370, recorded as 308 (within 0.02)``. The timed and
excepted endpoint counts include the pins of antenna diodes: the timed
endpoints of func at ss differ from R17's by 99 added and 68 removed pins,
every one an antenna diode's. ``runs/signoff.csv`` was renewed from R18 by
``signoff run ... --only bench,size,slack,placement,power,routing,exceptions,constrained,goals
--record`` (``530bc8f``), and the whole run was made again on that commit
(section 6).

Setup and hold of R18 against R17 are given below (worst slack in ns,
extracted parasitics).

.. list-table:: Slack of R18 against R17
   :header-rows: 1

   * - Mode and corner
     - Setup R17
     - Setup R18
     - Hold R17
     - Hold R18
   * - func ss
     - 0.198
     - 0.115
     - 0.418
     - 0.406
   * - func tt
     - 2.707
     - 2.693
     - 0.170
     - 0.169
   * - func ff
     - 3.674
     - 3.685
     - 0.076
     - 0.053
   * - shift ss
     - 16.053
     - 16.078
     - 0.438
     - 0.455
   * - shift tt
     - 17.483
     - 17.482
     - 0.171
     - 0.184
   * - shift ff
     - 18.075
     - 18.078
     - 0.086
     - 0.079

Other figures of the run: 57,275 placed cells, 577,578 um2 of standard
cells, 3.657 m of wire, 0 router violations, clocks 16 of 16 (port
registers within 0.219 ns of the mean at ss, worst clock-pin slew 122 ps at
tt), electrical 19 of 19 (worst slew 0.862 ns at ``u_table.sram/addr0[8]``
at ss against 1.5 ns), IR 0.979% on VDD and 0.983% on VSS (17.7 mV at
``u_buffer.u_sb2.sram``), 124.4 mW at tt on the bench's workload (an
estimate, the SRAMs counted at the locked 8 mW each), DRC of the kit's deck
clean (236 rules, density not checked), LVS clean, frozen clock trees,
logic, pins and outline across the ECO stage.

6 Sign-off, second pass
=======================

The whole run on ``530bc8f`` took 56 min at 12 jobs (DRC 55 min of it) on
the same ECO result and ended with ``SIGNOFF PASS hawkweed_csu: 31 passed;
not applicable: rebuilt, levels, faults``. Its figures equal those of the
first pass, and ``record`` passed 18 of 18 items. ``make signoff`` listed
the run as FAIL in its table nevertheless, because its rule matched only the
bare words ``SIGNOFF PASS`` and the verdict line goes on with the design's
name and counts. Commit ``de6d0cc`` corrects the rule, and the table row of
R18 was written again from the run's log by the corrected rule.

7 Own checks
============

The own checks on the ECO result with sign-off's SPEF gave the rows below,
after each whole run.

.. list-table:: Own checks of R18
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - utilization
     - PASS
     - 46.00% at the floorplan, margins and aspect on target
   * - clock_tree
     - PASS
     - section 4
   * - hold
     - PASS
     - every mode and corner; 27 hold cells and 8 other delay cells, 350 um2, 0.06% of the cell area
   * - clock_slew
     - PASS
     - nothing measured, since no SDC limits the clock-path slew (sign-off's clocks check measures it)
   * - fourstate
     - PASS
     -
   * - check-floorplan
     - PASS
     - 51 of 51
   * - scan
     - PASS
     - 40 of 40 chain shifts, 6,473 flops on 8 chains (809 to 810 each), each reset asserted in turn

8 Hand-off views
================

``make views`` on the ECO result built every view of the integration
datasheet after the first whole run: the GDS (128,440,388 bytes), the
abstract LEF (59,446), the netlists with and without supply pins, the SPEF
of ss, tt and ff from sign-off's extraction, Liberty of both modes at ss,
tt and ff (242,902 to 242,907 bytes for func, 164,604 to 164,650 for
shift), each in a session of its own, and the SDC of both modes. After the
second whole run the read-back ran again on the same files (``readback:
PASS``, sign-off verdict PASS in the report that lists the database and
GDS). The SPEF files of the two extractions differ only in their date
line. The pin table of ``doc/integration.rst`` is unchanged from R17 but
for the database hash; the clock table was written again from R18.

9 Not checked
=============

R18 did not rerun synthesis, floorplan or placement; their results are
R17's, taken through matching content stamps. The ECO stage changed no
cell, so its reroute path was not exercised with the trunk nets' rule. The
clock wire values were fitted on R17 and not fitted again on R18. No view
was read by a tool of the chip's own flow.
