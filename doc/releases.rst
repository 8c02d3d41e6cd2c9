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
the routed database of the one before. A release counts as signed off only
when the installed ``signoff`` command reports SIGNOFF PASS for it. The
releases are listed below.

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
     - not yet
     - not yet
     - in work

Release 1.1's RTL of commit ``6b24372`` is frozen, and with it the outline:
a die of 4,999.28 x 1,000.96 um (5,004,079 um2) and a core of 4,979.04 x
979.20 um (4,875,476 um2), from the 46% starting utilization and the 5:1
aspect (floorplan document). Release 1.2 changes the RTL only through
``eco/qualify/qualify.patch``. The block is one flat level, so flat timing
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

Release 1.3 is a power recovery ECO on release 1.2's routed database. It is
in work and not signed off, and its figures will be given here once its
sign-off has run.

5 Open items
============

The items below are open for the signed-off releases, each with its next
step where one is known.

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
  with all 94 kept (e15, detailed routing not run). The flow does not hold
  them early yet, because that builds both releases again, and it is the
  next step. The three nets keep the rule and their 0.6 um met3 and met4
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
flow through global placement run beside them. For release 1.2 it makes the
patched copy (``make qualify-source``), runs its model tests, cases and
four-state simulation, and runs ``signoff run
signoff/hawkweed_csu_qualify.toml --only lock,design,bench,mutants,coverage``
beside the other jobs. ``signoff run --early`` on the placed database and the
floorplan check follow, and the run ends with a line ``ci: N passed, M
failed``.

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

``.ci/run`` on commit ``679da5d`` in a clean clone with an empty HOME passed
13 of 13 steps in 15.2 minutes, niced beside a sign-off run of release 1.2 at
12 cores (R21).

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

``make signoff`` runs ``signoff-base`` (release 1.1's sign-off and own
checks) and ``signoff-qualify`` (the release 1.2 build, its sign-off with
``signoff/hawkweed_csu_qualify.toml`` and the own checks on its database),
which can run side by side once the base database is built. Their tables are
``build/signoff/own.txt`` and ``build/signoff/own_qualify.txt``.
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
       (``eco.tcl``), release 1.2 edit (``qualify.tcl``,
       ``qualify_map.tcl``, ``eco_route.tcl``) and its second round's repair
       (``qualify_repair.tcl``)
   * - ``eco/qualify/``
     - release 1.2: the patch of RTL, model, testbench and cases, and the
       patch logic (``patch.sv``) that the edit adds
   * - ``signoff/``
     - sign-off configurations of both releases and their shared part,
       locked limits, pending rows
   * - ``scripts/``
     - own sign-off checks (``scripts/signoff/``), hand-off views and their
       read-back (``scripts/views/``), floorplan check, layout picture, lane
       ROM generator
   * - ``runs/``
     - run table, run records and layout pictures
