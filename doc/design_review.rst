.. ============================================================================
.. design_review.rst       Review findings and their cover
.. ============================================================================

=====================================
Hawkweed-CSU design review
=====================================

1 Findings
==========

The architecture was reviewed before design work by working concrete cases
through it. Each finding that held is listed below with its failing case, its
severity, the fix in this design and the test or run that covers it. The
status column says whether that cover has been run; the run records are in
``runs/``.

.. list-table:: Review findings
   :header-rows: 1

   * - Item
     - Severity
     - Failing case
     - Fix
     - Cover
     - Status
   * - R1
     - serious
     - A plain clock trunk from the mid-north pins reaches the strip ends late: 3.4 to 3.7 ns insertion and 1.45 ns between taps.
     - Balanced binary trunk with equal paths to every tap, inverter pairs every 0.7 to 1 mm, clock gates at the leaves, a channel west of ``sb0``.
     - insertion-delay and skew script on the routed design at ss, per domain and across clk_smp/clk_core
     - stock tree of R06 misses as predicted (5.99 ns, 1.86 ns at ss). With the balanced trunks, routed in R10, clk_core reaches 4.95 ns and clk_smp 3.58 ns, with skews of 2.14 ns, 0.69 ns and 2.14 ns over both: open, because the trees below the taps take 1.0 to 2.7 ns against 1.3 ns (runs R08 and R10)
   * - R2
     - serious
     - A 16x16 array multiplier needs about 17.5 ns at ss.
     - Radix-4 Booth with a carry-save tree (``csu_mult``), operand and product registers, a select register at the center stage.
     - placed timing at ss with the worst center and lane paths reported
     - met in run R05: center +1.62 ns, lanes +1.77 ns at ss
   * - R3
     - serious
     - Flat synthesis merges the lanes' copies of the broadcast register, so the far lane is fed from 1.8 mm away.
     - The copy is registered inside ``csu_lane``, whose hierarchy is kept in synthesis.
     - count of input registers per lane in the synthesized netlist, lane paths in placed timing
     - run R05 netlist: 32 input copy registers in each of the three lanes; lane paths +1.77 ns
   * - R4
     - serious
     - At five lanes the history holds only 12 chirps.
     - 16 chirps at every lane count; a packed format at five lanes (specification section 7).
     - bench run ``history``: 16 slots read back after wrap-around
     - bench run history passes (16 slots read back after wrap-around)
   * - R5
     - serious
     - A host reset clears the held address and data while the core is mid-transfer, so it writes mixed data to a mixed address.
     - Bus registers of the crossing have no reset; only the flags reset.
     - bench run ``reset_host``: reset in each cycle of a read and a write
     - bench run reset_host passes
   * - R6
     - serious
     - A clk_smp reset in mid-chirp leaves the chirp open, filled with later samples, and an unflagged wrong word goes out.
     - The clk_smp reset state is synchronized into clk_core and aborts the chirp; registers clear synchronously.
     - bench run ``reset_smp`` at each clk_core phase of a sample
     - bench run reset_smp passes
   * - R7
     - serious
     - An asynchronous core reset changes ``corr_valid`` inside the receiver's capture window.
     - Synchronous clearing of every port register; ``corr_data`` has no reset.
     - bench run ``reset_core`` at 1 ns steps through a ``corr_valid`` cycle
     - bench run reset_core passes
   * - R8
     - minor
     - No rule for a strobe with no free bank or during an open chirp.
     - Drop or abort, each counted (specification section 4.2).
     - bench run ``collisions``
     - bench run collisions passes (drops and aborts counted)
   * - R9
     - minor
     - Raw resets clear the synchronizers while shifting and break the chain.
     - The raw pin is only the synchronizer's data, and its output is held inactive in shift mode.
     - scan shift simulation with each reset asserted
     - 40 of 40 chain shifts pass on the routed database of R10, with each reset pin held low and with all three
   * - R10
     - minor
     - Port 1 of the 512x32 macro has pins on three faces.
     - Channels on both sides of every 512x32 macro, reads routed through the east channel and the south halo.
     - floorplan check of pin access of every macro pin
     - floorplan check on R05: 0 blocked of 123 (512x32) and 121 (256x32) pins per macro
   * - R11
     - minor
     - The chirp pins entered north but the front end sits south.
     - Chirp pins above the channel that carries them; the band crossings are listed in the floorplan document.
     - floorplan document and placed layout picture
     - floorplan document lists the crossings; chirp pins above the channel east of the table in R05
   * - R12
     - minor
     - The unused history port 1 was clocked far from any sink.
     - ``clk1`` low, ``csb1`` high, ``addr1`` constant.
     - clock-tree sink list
     - ``clk1`` of both history macros is driven by a tie cell and is a sink of no tree in R08 (the clock-tree script finds exactly these two clock pins without a clock arrival)
   * - R13
     - minor
     - History port 0 arbitration between writes, peak and host reads was incomplete.
     - Writes first, then peak reads, then host reads.
     - bench run ``collisions``: host reads in bin write cycles
     - bench runs collisions and history pass
   * - R14
     - minor
     - The outline was derived as the core and called the die.
     - The core comes from the utilization; the die adds 10 um a side.
     - floorplan check report of core, die and utilization
     - floorplan check on R05: core 4,979.04 x 979.20 um, die 4,999.28 x 1,000.96 um, 46.00%

2 Second review
===============

Two more cases were found by reading the plan. Both held for the plan and are
settled in the specification and the reference model.

.. list-table:: Second review
   :header-rows: 1

   * - Item
     - Severity
     - Failing case
     - Fix
     - Cover
     - Status
   * - S1
     - serious
     - Applying a correction moves the beat of a later chirp, but the tracker, updated from an uncorrected chirp, still predicts the old beat and loses the tone.
     - The word is absolute and applies from the DSP's first strobe after ``corr_valid``. Each chirp records the correction in force at its strobe, and the NCO and the phase prediction subtract it (specification sections 8.4 to 8.6).
     - bench run ``workload`` in closed loop, which checks every word against the model
     - bench run workload in closed loop passes
   * - S2
     - serious
     - With oscillators at zero phase on sample 0, the measured phase jumps by almost half a turn when the peak moves to the next bin.
     - The NCO and every lane oscillator have zero phase at sample 512 (specification sections 6.1 and 8.3).
     - bench run ``drift`` with a tone that crosses a bin boundary; model test of a tone at +0.49 and +0.51 bin
     - bench run drift passes; model test of +0.49 and +0.51 bin passes

3 Clock tree review
===================

The first routed designs (R10, R14) were read against the clock targets. The
findings on the trees below the trunk are listed below.

.. list-table:: Clock tree review
   :header-rows: 1

   * - Item
     - Severity
     - Failing case
     - Fix
     - Cover
     - Status
   * - C1
     - serious
     - The densest tap of R12 serves 926 free registers and 299 gate copies over 1,245 x 979 um in both bands. With one mid level below it the tree takes 1.86 ns, and insertion reaches about 3.56 ns before derate and routing.
     - The arrival at each leaf is balanced rather than the trunk length. A star trunk gives the taps near the root the shorter path, the first stage stands beside its tap, each band has branches of its own, trunk and first-stage nets run on met3 and met4 at twice the width and spacing, and the budget is 3.3 ns at placement parasitics.
     - own clock-tree check at the clock stage and at global routing for each variant, then on the routed design
     - variants in R16; routed R17 missed narrowly (clk_core 3.529 ns, skew 0.647 ns), because the platform's met3 capacitance put the far taps late in the balance's estimate; R18 balances on the clock wires' own capacitance and meets both limits routed, with sign-off's SPEF: clk_core 2.907 to 3.367 ns, skew 0.460 ns, clk_smp to 3.351 ns, skew 0.311 ns (floorplan document, section 7.3): closed
   * - C2
     - serious
     - A gate copy with 16 registers gives about 180 ps of clock-pin slew at tt, over the 150 ps limit.
     - Leaf clusters of at most 8 registers within 60 um, the gate copy for gated registers and a ``clkbuf_4`` for free ones, and a driver of its own for each SRAM clock pin and lockup latch.
     - sign-off's clocks check and a count of clock pins over 150 ps at tt
     - sign-off's clocks check of R18 passes: worst clock-pin slew 122 ps at tt, port registers within 0.22 ns of the mean
   * - C3
     - serious
     - Balancing the routed database moves a capture leaf by 0.06 ns at ss and 0.023 ns at ff, which breaks hold at R14's +0.021 ns.
     - Balancing runs on placement parasitics and again on global-routing parasitics, each ahead of the setup and hold repair of its stage. After detailed routing no clock cell changes, and ``make eco`` repairs setup, hold, slew and capacitance on the routed database.
     - ``make eco`` within ``make signoff``, and sign-off's slack check in both modes at ss, tt and ff
     - R15: the ECO round on R14 took setup from -0.056 to +0.011 ns with the clock trees frozen; R17: slack met in both modes at ss, tt and ff (setup +0.198 ns at ss, hold +0.076 ns at ff), and the ECO stage found nothing to repair; R18: setup +0.115 ns at ss, hold +0.053 ns at ff, the ECO stage again changed no cell
   * - C4
     - minor
     - The earlier budget of 1.0 ns below the taps held three stages, and the measured trunk figure ended before the tap inverter.
     - The tap stage is counted below the trunk in the budget.
     - insertion budget table of the floorplan document, section 7.2
     - budget restated against the clock stage of R18

4 Layout and verification review
================================

The findings on the layout, the bench and the flow that came from the first
full pass are listed below.

.. list-table:: Layout and verification review
   :header-rows: 1

   * - Item
     - Severity
     - Failing case
     - Fix
     - Cover
     - Status
   * - L1
     - minor
     - The floorplan document placed the lanes above sb1 to sb3, the peak and tracker above the history and the correction pins above the tracker, where R14 holds the center above sb1, the tracker above the table, the lanes above sb2 to hist_q, the peak in the south band and the correction pins about 2 mm east of their registers.
     - The arrangement that the layout holds is documented with its reasons and measured path lengths (floorplan document, section 3). The correction pins stand above the sequencer's output registers.
     - ``make unit-layout`` on the routed database; the floorplan check's ``corr_pins`` item
     - measured on R14; ``corr_pins`` passes on the pin placement of the new pins and fails on R14's placement
   * - L2
     - minor
     - Row R5 of this table ran its cell texts together.
     - The row is mended, and every document renders without warnings.
     - ``python3 -m docutils --halt=warning`` on each document
     - passes
   * - L3
     - minor
     - The control mutant (sequencer ``pass_seen`` inverted) and four mutants over all modules survived.
     - The specification fixes the pass schedule (section 9), and the bench checks it after every chirp. The four others are shown to change no output by proofs in ``tests/formal`` (``make formal``).
     - sign-off's mutant check; ``make formal``, each proof seen to fail on a broken copy
     - control mutants 20 of 20, all modules 26 of 30, the four survivors proved masked (verification document, section 7)
   * - L4
     - minor
     - The first estimate of 38,000 placed cells is missed at the smallest lane count.
     - The planned size is stated at about 48,100 synthesized and 57,000 placed cells, with the cells of each unit.
     - ``scripts/unit_cells.py``, which reproduces the flow's 48,136 cells
     - units document, section 5
   * - L5
     - minor
     - CI took 31 minutes against the 20-minute aim.
     - CI runs the flow through wirelength-driven global placement and detailed placement (``make place-global``), beside the sign-off job, with pinned threads. No check moves.
     - ``.ci/run`` in a clean clone with an empty HOME
     - 26 minutes at one thread per job; CI's run on commit ``6f0e7e4`` at 15 cores passed in 1016 s (16.9 minutes)

5 Peak qualification review
===========================

The plan of the peak qualification change of release 1.2 (specification,
section 8.8), to be made as an ECO on release 1.1's routed database, was
worked through against the released RTL, bench, repair round and sign-off
configuration. The cases below held, and the plan was changed as stated.

.. list-table:: Peak qualification review
   :header-rows: 1

   * - Item
     - Severity
     - Failing case
     - Fix
     - Cover
     - Status
   * - E1
     - serious
     - The repair round reroutes only nets of the cells that it changes, so after a separate edit it routes nothing, the new cells stay unconnected and its extraction is that of the start database. A leaf on a first-stage net stays open, since those nets carry the trunk rule and are held as fixed metal.
     - The edit, the removal of the wires of every touched net and the routing are one session of incremental global routing, then detailed routing and antenna repair (``flow/qualify.tcl``). The result is extracted and the unchanged repair round runs on it, then once more on the extraction of its result with the repair of ``flow/qualify_repair.tcl``, which routes each net that it rebuilds from its pins again. New leaves go only on second-stage nets.
     - sign-off's routing, LVS and frozen checks of ``hawkweed_csu_qualify``
     - R21's final database (the edit of R20 and two repair rounds): routing (0 violations), LVS (11 of 11 items) and frozen pass in release 1.2's whole sign-off (SIGNOFF PASS); the edit and its routing in one session. Three tap nets with the trunk rule that the edit and the first round routed again lie partly on met1 and met2 (``runs/r21_release.rst`` section 6)
   * - E2
     - serious
     - A counter behind the register unit's clock gate misses weak chirps: with ``PEAK_MIN`` at its maximum and the host idle, ten chirps leave ``WEAK_COUNT`` at 0.
     - The count and the flag are registers on the free-running clk_core (sequencer), each new flop on the clock net that its RTL gives it, so equivalence checks it.
     - a bench run of weak chirps without host traffic
     - run ``qualify`` (four weak chirps with the host idle) passes; it fails with the count behind the register unit's clock gate
   * - E3
     - serious
     - ``STATUS[9]`` read as the live comparison is unknown after reset, flips after a threshold write without a chirp and shows a partial maximum during a search.
     - One flag register, reset 0, written once per chirp when the peak search ends, gates the commit, the reference clear, the ``INTERVAL`` write and the count.
     - the four-state reset simulation of the patched RTL and a bench read of STATUS after a threshold write
     - both pass; the four-state simulation fails without the flag's reset, run ``qualify`` with ``STATUS[9]`` from the live comparison
   * - E4
     - serious
     - The tracker writes ``INTERVAL`` at every update start with a previous chirp, so a qualified chirp, a dropped strobe and a weak chirp leave the weak chirp's interval.
     - The write is gated by the flag.
     - a bench run with a dropped strobe ahead of a weak chirp
     - run ``qualify`` passes; it fails with ``INTERVAL`` written on a weak chirp
   * - E5
     - minor
     - The released register run writes random data to 0x01A and 0x01B and expects them to read as zero.
     - The register run is updated for the two addresses, and unchanged behaviour is claimed for chirp processing at threshold 0.
     - the patched register run
     - run ``regs`` of the patched bench passes (sign-off bench in CI)

6 Power recovery review
=======================

The plan of the power recovery of release 1.3, an ECO on release 1.2's
routed database, was worked through against release 1.2's clock trees, its
slack at every corner, its power report and the trunk-rule nets of its
edit. The cases below held, and the plan was changed as stated.

.. list-table:: Power recovery review
   :header-rows: 1

   * - Item
     - Severity
     - Failing case
     - Fix
     - Cover
     - Status
   * - P1
     - minor
     - The clock-path slew limit was read as binding at every corner. It binds at tt only (sign-off's 150 ps), since neither mode's SDC sets a clock-path limit, but release 1.2 already reaches 142.6 ps there, so a smaller leaf driver has no room.
     - Every cell on a clock net, every register, clock gate, delay cell and port cell keeps its master (``flow/power.tcl``, cells that stay), and the stage stops (FLW-912) if a clock-tree cell has moved or changed master.
     - sign-off's clocks check and the frozen clock-tree comparison of ``hawkweed_csu_power``
     - R25: no clock-tree cell moved or changed master in either session; sign-off's clocks check (16 of 16) and the frozen clock-tree comparison (0 changes) pass on release 1.3
   * - P2
     - serious
     - An acceptance test of hold at tt and ff only, without fanout, passes a change that misses hold at ss on a clk_smp to clk_core transfer.
     - A resize is kept only when the paths through the cell keep 0.15 ns of setup and the paths through the drivers of its inputs keep 0.10 ns of hold, or lose none below it, at ss and at ff on sign-off's own extraction, and when no pin of its output net is slower than 1.0 ns. The flow's slack on that extraction lies within 1.4 ps of sign-off's on release 1.2. No buffer is removed, so fanout does not change.
     - sign-off's slack and electrical checks of ``hawkweed_csu_power``, and the flow's slack against sign-off's in ``runs/r25_power.rst``
     - R25: sign-off's extraction of the recovered database showed setup -0.009 ns at ss on one sb3 read endpoint whose nets were routed again for another pin (``runs/r25_power.rst`` section 3), which the guard does not judge; the repair round mended it, and sign-off's slack (36 of 36) and electrical (19 of 19) checks pass on release 1.3 in both modes at every corner (``doc/releases.rst`` section 4.6)
   * - P3
     - minor
     - A goal on the rounded total passes a smaller cut, and the macro figure mixes the specification's 8 mW with the views' own clock-pin energy.
     - The goal is ``power_mw - macro_power_mw`` at 90% of release 1.2's exact figure (``signoff/hawkweed_csu_power.toml``). The README and ``doc/integration.rst`` give standard cells, the macros' 8 mW each and the views' own figure on separate lines.
     - sign-off's goals check of ``hawkweed_csu_power`` and the power rows of the README
     - the goal stands in the configuration and the README and ``doc/integration.rst`` give the three parts; release 1.3 misses it (42.61 mW against 38.87 mW), listed in ``signoff/pending`` with its cause (``doc/releases.rst`` section 4.4)
   * - P4
     - serious
     - Antenna repair before the repair round lets antenna faults on new wires of that round reach the GDS.
     - Detailed routing and antenna repair end the recovery session, and a repair round, which runs only where sign-off's extraction of the result shows a miss, has its own incremental routing and antenna repair before fill and GDS.
     - sign-off's antenna and routing checks of ``hawkweed_csu_power``
     - R25: four antenna rounds in the recovery session took 111 nets to 0, and the repair round's own routing left none; sign-off's antenna (1 of 1) and routing (6 of 6) checks pass on release 1.3
   * - P5
     - serious
     - Release 1.2 passed its frozen check with three tap nets routed again, because the clock-tree comparison judges cells and connections, not wires.
     - All 94 trunk-rule nets are held as fixed metal before incremental global routing starts, and ``make power`` ends by comparing their wires, layers, rule and pins with release 1.2's (``scripts/power/compare_rule_nets.py``), which fails on any difference.
     - that comparison, seen to fail on a copy of release 1.2's database with one wire changed (``--selftest``)
     - R25: ``same 94, changed 0`` after the repair round, and the selftest fails on a copy with one wire changed (``runs/r25_power.rst`` section 4)

7 Release 2.0 review
====================

The plan of release 2.0 (section 13 of the plan: release 1.2's function
implemented again with a clock structure designed for power) was worked
through against release 1.2's clock trees, the library's gate and buffer
tables at ss and ff, the released balance and power estimate, and the
released pin placement. The cases below held, and the plan was changed as
stated. Release 2.0's records are ``runs/r27_release2.rst`` and
``runs/r28_release2_trials.rst``.

.. list-table:: Release 2.0 review
   :header-rows: 1

   * - Item
     - Severity
     - Failing case
     - Fix
     - Cover
     - Status
   * - V1
     - serious
     - A gate in the second-stage slot driving all of a group's leaves (8 leaves, 90 to 150 fF) takes 0.63 to 0.82 ns at ss with a slow output slew, lifts the gated branch 0.31 to 0.60 ns over the released pair and the insertion delay to about 3.7 to 4.0 ns.
     - A gate drives at most ``CSU_R2_GATE_LEAVES`` (2) leaf buffers within ``CSU_R2_GATE_LOAD`` (30 fF, pins and a wire estimate) and ``CSU_R2_GATE_SPAN`` (``flow/release2/cts.mk``); the gate count follows. ``scripts/release2/trial_timing.tcl`` reports each gate's CLK-to-GCLK delay as the gate row of the insertion budget.
     - the own clock-tree check (3.5 ns, release 1.2's 3.402 ns as the target) and the gate row of each trial
     - open: at global routing (``runs/r27_release2.rst`` section 4) gates of up to two leaves took 0.35 to 0.55 ns at ss and clk_core reached 3.344 ns (T1), gates of up to three leaves 0.38 to 0.63 ns and 3.414 ns, over release 1.2's 3.402 ns (T4); in R28 (``runs/r28_release2_trials.rst`` section 3) the committed structure (T21: gates of up to two leaves, leaves of up to 30 registers) has gates of 0.373 to 0.600 ns at ss and clk_core at 2.876 to 3.352 ns; the own clock-tree check has not run on a routed release 2.0
   * - V2
     - serious
     - A tree balanced at ss alone leaves free registers 0.056 to 0.077 ns after gated ones at ff, which takes a gated-to-free scan hop in shift to about zero hold and a functional gated-to-free path below zero.
     - ``flow/release2/clock_balance.tcl`` replaces the released balance's walk: a leaf is a cell that drives a register, latch or macro clock pin, and a gate is a node whose children are its leaf buffers. Each balance run reports gated and free leaves apart, late at ss and early at ff, and each trial reports hold at ff in both modes.
     - sign-off's hold at ff in both modes and the own scan shift simulation
     - open: at global routing the balance put gated and free leaves within 0.03 ns of each other at ff (T1: gated 0.971 to 1.116 ns, free 1.000 to 1.130 ns), and hold at ff was +0.045 ns func and +0.078 ns shift before the repair round; T21 (R28): gated 0.983 to 1.187 ns and free 0.984 to 1.191 ns early at ff, hold +0.074 ns func and +0.081 ns shift at global routing; sign-off's hold and the scan shift simulation have not run on release 2.0
   * - V3
     - serious
     - The released estimate reads release 1.2's extraction and activity by name; a new netlist renames its nets, so new clock nets would get no wire and gated leaves default activity, about 2 mW of error each.
     - ``scripts/power/clock_power.tcl`` routes the trial globally in its own session and takes the activity of the trial's own netlist from sign-off's workload simulation (``scripts/release2/trial.py``); the method was calibrated once on release 1.2 (45.866 mW against sign-off's 43.184 mW).
     - the calibration in ``runs/r27_release2.rst`` section 2 and sign-off's power check of release 2.0
     - calibration done (R27: 45.866 mW against 43.184 mW, ``runs/r27_release2.rst`` section 2) and used on every trial; on the routed trial T21n (R28, ``runs/r28_release2_trials.rst`` section 4) sign-off's power check gave 39.814 mW where the calibrated estimate at global routing had given 39.759 mW; release 2.0 itself is not signed off
   * - V4
     - serious
     - The released flow spreads most pins by ``place_pins`` after a global placement, so a new netlist moves them and the frozen pins check against release 1.2 fails.
     - ``flow/release2/floorplan.tcl`` copies every signal pin's layer, shape, position and status from release 1.2's final database (``scripts/release2/floorplan_dump.tcl``), the outline is read from it too, and ``make release2`` does not run ``place_pins``.
     - sign-off's frozen check (pins, outline) of ``hawkweed_csu_release2``
     - the floorplan copies 314 signal pins and the outline from release 1.2 (R27); sign-off's frozen check passed (2 of 2) on the routed trial T21n (R28 section 6); release 2.0 itself is not signed off
   * - V5
     - minor
     - Release 2.0's sign-off reads release 1.2's final database, which a clean run has only hours in, and the whole run grows by about 2.5 to 3 hours.
     - The Makefile names release 1.2's final database (its stamp ``qualify.done``) as a prerequisite of release 2.0's floorplan, and the record states the time of a clean run and whether it took a second call of make.
     - the clean-checkout ``make signoff`` run
     - the prerequisite stands in the Makefile; no clean-checkout run of release 2.0 has been made
