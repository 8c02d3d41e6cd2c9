# Hawkweed-CSU

Hawkweed-CSU is the chirp synchronizer of a bistatic FMCW radar node. It
captures each dechirped chirp of a partner node from four receive channels,
measures 12 frequency bins around the beat frequency that it predicts, finds
the peak with its interpolated frequency and mid-chirp phase, and updates a
three-state Kalman tracker of slope, start time and carrier offset. After
every chirp it sends a 96-bit correction word to the DSP subsystem. The block
is one flat level in sky130hd at an 80 MHz core clock with seven SRAM macros
and three lanes (`LANES = 3`).

![Routed layout](runs/r17_routed.png)

The picture is the final layout of run R17: the seven macros in one row,
the lanes (red, orange, yellow) above sb2 to hist_q, the center, tracker and
register units in the north band, the front end (green) and part of the peak
unit in the south band, and the clock trees (cyan) with their eight taps
along the north band.

## Release 1.0

Release 1.0 is commit `7b8bc9e`, the last commit that changes a flow or
sign-off file; the commits after it change records and documents only. Its
figures come from run R17 (`runs/r17_release.rst`): `make signoff` and
`make views` in a fresh clone with an empty build folder, whose stages all
match the files of `7b8bc9e`. The run went from synthesis through the clock
trees, routing, GDS and the ECO round to the whole `signoff run
signoff/hawkweed_csu.toml` (both modes, every corner, extracted parasitics)
and the own checks, and then built the hand-off views. A first sign-off
pass ran on the ECO stage of `5adaac6`, which left 302 clock pads off the
supply nets; the figures below are those of the second pass on `7b8bc9e`.
**The design is not signed off**: sign-off ended with SIGNOFF OPEN, 30
checks passed and one open on its pending row (electrical, one net), and
the own clock-tree check fails. The misses are listed under Status. Figures that rest on the SRAMs'
typical-only views are estimates.

| Target | Limit | Result (R17) | Source |
|---|---|---|---|
| Chirp processing time | 5,120 cycles | 4,193 cycles | sign-off bench |
| Tracker latency | 960 cycles | 73 cycles | sign-off bench |
| Dropped chirps at 5,120-cycle interval | 0 | 0 | sign-off bench |
| Line and branch coverage | 90% | 99.7% lines, 98.9% branches | sign-off coverage |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 26 of 30 / 20 of 20 | sign-off mutants |
| Cells | planned about 48,100 synthesized (ceiling 76,000) | 48,136 synthesized | sign-off size, `doc/units.rst` section 5 |
| Utilization | 46% at the floorplan | 46.00% at the floorplan | own utilization check |
| Die (frozen) | at most 5,004,080 um2, 5:1 | 4,999.28 x 1,000.96 um (5,004,079 um2) | sign-off goals |
| Setup at ss / tt / ff, func | met | +0.198 / +2.707 / +3.674 ns | sign-off slack |
| Setup at ss, shift | met | +16.05 ns | sign-off slack |
| Hold at ss / tt / ff, func | met | +0.418 / +0.170 / +0.076 ns | sign-off slack |
| Hold at ss / tt / ff, shift | met | +0.438 / +0.171 / +0.086 ns | sign-off slack |
| Hold buffers | under 8% of cell area | 0.07% (34 hold cells, 390 um2) | own hold check |
| Insertion delay at ss | 3.5 ns | clk_core 2.88 to 3.53 ns, clk_smp 3.06 to 3.50 ns | own clock-tree check |
| Skew at ss | 0.6 ns | clk_core 0.65 ns, clk_smp 0.44 ns, both 0.65 ns | own clock-tree check |
| Port-register skew and clock-pin slew at tt | 0.5 ns, 150 ps | port skew 0.33 ns at worst; clock-pin slew 127 ps worst, no pin over | sign-off clocks |
| Supply connection | every supply pin on its net | 0 pins off | sign-off grid |
| Power at tt (bench activity) | - | 124.8 mW (estimate: SRAMs at the locked 8 mW each) | sign-off power |
| Static IR drop | 3% per rail | 0.981% VDD, 0.985% VSS (17.7 mV), fed only at the met5 strap ends | sign-off ir |
| Slew and capacitance | clean | one net over: `u_table.sram/din0[6]` at 4.0 ns slew at ss (limit 1.5 ns) | sign-off electrical |
| Antennas | clean | clean | sign-off antenna |
| Routing DRC | clean | 0 markers | sign-off routing |
| Equivalence, RTL, gate-level bench | pass | pass | sign-off equiv, rtl, gatesim |
| ECO round unchanged clock trees, logic, pins | unchanged | unchanged | sign-off frozen |
| Scan shift through every chain | pass | 40 of 40 chain shifts, 6,473 flops on 8 chains | own scan check |
| Four-state reset simulation | pass | pass | own check |
| Floorplan check | pass | 51 of 51 | own check |
| LVS | clean | clean | sign-off lvs |
| DRC (kit deck) | clean | clean, density not checked | sign-off drc |

## Status

Closed in R17: sign-off's clocks check (port registers within 0.33 ns of
the mean, no clock pin over 150 ps at tt), the supply grid and the IR drop,
setup and hold in both modes at ss, tt and ff with extracted
parasitics, after the ECO stage that `make signoff` now runs on the routed
database (`flow/eco.tcl`; on R17 it found no miss and changed no cell, and
on R14 it took setup from -0.056 to +0.011 ns, `runs/r15_eco.rst`); routing
without violations, antennas, LVS, equivalence with the RTL, the gate-level
bench, the frozen clock trees across the ECO round; clk_smp skew; the
specification and documents in `doc/`, the bit-exact reference model and
its cases, the full RTL with unit tests, the self-checking testbench (nine
runs, now checking the pass schedule), coverage, mutants (the control
survivor caught, the four others proved masked by `make formal`), the
four-state reset simulation, the scan shift simulation, the floorplan and
the outline, and the hand-off views of R17 (`make views`, every view read
back in OpenROAD, OpenSTA and KLayout, `doc/integration.rst`).

Open, each with its figure in `signoff/pending`:
- Clock insertion and skew at ss miss narrowly: clk_core reaches 3.529 ns
  (limit 3.5) with 0.647 ns of skew (limit 0.6), and clk_smp 3.501 ns. Three
  different attempts missed these targets: the balanced binary trunk with
  the tree builder below its taps (R10, R14: 4.47 ns, 1.60 ns), eight
  variants of those local trees (R12: 1.32 ns of skew at the clock stage at
  best), and the structured local trees with timed balancing of R16 and R17
  (3.53 ns, 0.65 ns), which meet the targets at the clock stage (3.32 ns,
  0.34 ns). The remaining cause: the balance on global-routing parasitics
  changes sizes only and cannot delay the earliest leaves, and routing adds
  6% at the latest sink (`runs/r17_release.rst` section 2).
- One net breaks the 1.5 ns slew limit: the long-wire buffer `wire12939` in
  the north band drives `u_table.sram/din0[6]` in the south band over
  0.527 pF of wire with 11 antenna diodes (4.0 ns at ss, 2.7 ns at tt,
  1.9 ns at ff). The ECO round reads the net from the SPEF and cannot buffer
  it.
- The clock balance leaves its 302 pads dont_touch before
  `global_connect`, so the routed database of the flow has their 1,208
  supply pins on no net (the layout joins them through the rails). The ECO
  stage connects every cell's supplies (`7b8bc9e`), and the final database
  passes sign-off's grid and IR checks; the clock stage itself is unchanged.
- The balance on global-routing parasitics takes about 25 minutes, most of
  it in full parasitic estimates, and global routing 41 minutes in all.
- Weaknesses: tau and sigma enter the innovations only as one combination,
  so only their sum converges; the host bridge's busy guard cannot be seen
  at the specified clocks, since the core side is idle about 310 ns after a
  host reset falls and the earliest new access comes about 440 ns after it
  (a directed run at a 40 ns core period, outside the specification and not
  in the bench, failed with the guard removed); four survivors among all
  mutants change no output, which `make formal` proves without shift mode
  (`doc/verification.rst` section 7); the planned size of about 48,100
  synthesized cells is above the first estimate of 38,000 placed cells
  (`doc/units.rst` section 5); the release run's stages ran in five calls
  of make, matched by their content stamps (`runs/r17_release.rst`).

RTL freeze: the RTL of commit `6b24372` is frozen, and with it the outline:
a die of 4,999.28 x 1,000.96 um (5,004,079 um2) and a core of 4,979.04 x
979.20 um (4,875,476 um2), from the 46% starting utilization and the 5:1
aspect (`doc/floorplan.rst`). Every later RTL change needs a reason from a
report, a review finding or a failing test.

The block is one flat level, so flat timing across a hierarchy does not
apply; sign-off times the whole layout in one piece.

## Tools

The project needs the installed `signoff` command (the sign-off; only
SIGNOFF PASS signs the design off), OpenROAD-flow-scripts in `$FLOW_HOME`
with the sky130hd platform and `$PDK_ROOT/sky130A` with its SRAM macros,
Yosys with `read_slang`, OpenROAD, KLayout, Verilator, Icarus Verilog,
Python 3 with NumPy, and pytest (installed by `.ci/run` when it is missing).

## Use

The test command, which CI runs on a clean checkout:

    bash .ci/run

It runs the model tests, checks the generated cases against their
generator and runs the four-state reset simulation, while `signoff run
signoff/hawkweed_csu.toml --only lock,design,bench,mutants,coverage` and the
flow through global placement run beside them. `signoff run --early` on the
placed database and the floorplan check follow, and the run ends with a line
`ci: N passed, M failed`.

CI's flow (`make place-global`) places wirelength-driven and then runs
detailed placement alone, which gives the checks legal rows and connected
supplies. Timing-driven global placement and repair_design are flow steps,
not checks, and they move from CI to `make place` and `make signoff`: they
took 18 of the 31 minutes that CI took on commit `f8cbc4e`. Every check
stays in CI on the same kind of database (`3_place.odb`), so CI still fails
on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply. The threads are pinned for 15 cores: 10 for
the RTL sign-off job, 4 for the flow and 12 for the early run beside the
floorplan check (`CI_SIGNOFF_THREADS`, `CI_FLOW_THREADS`,
`CI_CHECK_THREADS`).

The parts of CI took the times below. Before is the run on commit `f8cbc4e`
(8 flow threads, sign-off at 4 cores, niced beside run R13). After is
`.ci/run` on commit `c1a0563` in a clean clone with an empty HOME, with each
job pinned to one thread on this machine (26 minutes in all, 8 passed, 0
failed), and the RTL sign-off job again at 3 cores.

| Part | Before | After |
|---|---|---|
| Model, cases, four-state simulation | ahead of the jobs | 13 s, beside the jobs |
| RTL sign-off job | about 7.5 min (4 cores) | 21.4 min (1 core), 9.1 min (3 cores) |
| Synthesis and floorplan | 4.1 min | 5.3 min |
| Placement | 21.2 min (timing-driven global placement 18.5 min) | 2.8 min (global placement 57 s) |
| Early run and floorplan check | about 5.5 min, by difference | 4.8 min |
| Whole run | 31.2 min | 16.9 min (1016 s) at 15 cores, on commit `6f0e7e4` |

The whole run at 15 cores is CI's own run on commit `6f0e7e4`, which
passed in 1016 s. The estimate made beforehand from the runs at one thread
was about 13 minutes (flow and early run in sequence, 12.8 minutes).

Flow stages write to `build/flow` (`WORK=` moves it) and restart from the
first stage whose inputs changed, judged by a hash of their contents:

    make synth | floorplan | place | cts | route | gds
    make eco                # one ECO round on the routed database (part of make signoff)
    make views              # hand-off views in build/handoff, read back
    make pin-table          # tables of doc/integration.rst (also clock-table)
    make signoff            # rebuild to GDS, whole sign-off run, own checks
    make own-checks         # the own checks alone on an existing build
    make place-global       # CI's placement: wirelength-driven, detailed placement only
    make early              # signoff --early on the placed database
    make check-floorplan    # floorplan and scan targets on the placed design
    make unit-layout        # unit positions, long paths and band crossings of the routed design
    make fourstate          # four-state reset simulation in Icarus
    make scan               # scan shift simulation through every chain

`make signoff` took about 3 h 30 min of stage time in R17 (flow 2 h 19 min, ECO stage
8 min, whole sign-off 51 min at 12 jobs, own checks about 12 min) and stays
out of CI. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, ports and registers, unit boundaries, floorplan and clock trees, model, verification, design review, integration datasheet (its pin and clock tables generated by `scripts/views/`) |
| `rtl/` | one SystemVerilog module per file; `csu_lane_rom.sv` is generated by `scripts/gen_lane_rom.py` |
| `model/` | bit-exact reference model, stimulus and case generator, model tests |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | generated vectors; `tests/unit/` unit testbenches; `tests/fourstate/` and `tests/scan/` the reset and scan simulations |
| `constraints/` | `func.sdc` and `shift.sdc` for sign-off, `flow.sdc` for the flow from the clock tree on |
| `flow/` | ORFS configuration (`config.mk` and the stage files `place.mk`, `cts.mk`, `route.mk`) and hook scripts, ECO script |
| `signoff/` | sign-off configuration, locked limits, pending rows |
| `scripts/` | own sign-off checks (`scripts/signoff/`), hand-off views and their read-back (`scripts/views/`), floorplan check, layout picture, lane ROM generator |
| `runs/` | run table, run records and layout pictures |
