# Hawkweed-CSU

Hawkweed-CSU is the chirp synchronizer of a bistatic FMCW radar node. It
captures each dechirped chirp of a partner node from four receive channels,
measures 12 frequency bins around the beat frequency that it predicts, finds
the peak with its interpolated frequency and mid-chirp phase, and updates a
three-state Kalman tracker of slope, start time and carrier offset. After
every chirp it sends a 96-bit correction word to the DSP subsystem. The block
is one flat level in sky130hd at an 80 MHz core clock with seven SRAM macros
and three lanes (`LANES = 3`).

![Routed layout](runs/r18_routed.png)

The picture is the final layout of run R18: the seven macros in one row,
the lanes (red, orange, yellow) above sb2 to hist_q, the center, tracker and
register units in the north band, the front end (green) and part of the peak
unit in the south band, and the clock trees (cyan) with their eight taps
along the north band.

## Release 1.1

Release 1.1 is commit `de6d0cc`. The commits after it change records and
documents, except the merge `f611b0a`, which extends the ECO round (see
Status) and is not part of the release. Its
figures come from run R18 (`runs/r18_release.rst`) on commit `530bc8f`.
`de6d0cc` changes only how `make signoff` labels the verdict line in its
table, which listed R18's passing run as FAIL. Synthesis, floorplan and
placement are those of R17, whose content stamps match the files of
`530bc8f`; R18 ran the clock trees, routing and GDS, the ECO stage, the
whole `signoff run signoff/hawkweed_csu.toml` (both modes, every corner,
extracted parasitics), the own checks and `make views`. The whole run
ended with `SIGNOFF PASS hawkweed_csu: 31 passed; not applicable:
rebuilt, levels, faults`, and every own check passes. **The design is
signed off by that run.** Figures that rest on the SRAMs' typical-only
views are estimates.

| Target | Limit | Result (R18) | Source |
|---|---|---|---|
| Chirp processing time | 5,120 cycles | 4,193 cycles | sign-off bench |
| Tracker latency | 960 cycles | 73 cycles | sign-off bench |
| Dropped chirps at 5,120-cycle interval | 0 | 0 | sign-off bench |
| Line and branch coverage | 90% | 99.7% lines, 98.9% branches | sign-off coverage |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 26 of 30 / 20 of 20 | sign-off mutants |
| Cells | planned about 48,100 synthesized (ceiling 76,000) | 48,136 synthesized, 57,275 placed | sign-off size, `doc/units.rst` section 5 |
| Utilization | 46% at the floorplan | 46.00% at the floorplan | own utilization check |
| Die (frozen) | at most 5,004,080 um2, 5:1 | 4,999.28 x 1,000.96 um (5,004,079 um2) | sign-off goals |
| Setup at ss / tt / ff, func | met | +0.115 / +2.693 / +3.685 ns | sign-off slack |
| Setup at ss, shift | met | +16.08 ns | sign-off slack |
| Hold at ss / tt / ff, func | met | +0.406 / +0.169 / +0.053 ns | sign-off slack |
| Hold at ss / tt / ff, shift | met | +0.455 / +0.184 / +0.079 ns | sign-off slack |
| Hold buffers | under 8% of cell area | 0.06% (27 hold cells and 8 other delay cells, 350 um2) | own hold check |
| Insertion delay at ss | 3.5 ns | clk_core 2.91 to 3.37 ns, clk_smp 3.04 to 3.35 ns | own clock-tree check |
| Skew at ss | 0.6 ns | clk_core 0.46 ns, clk_smp 0.31 ns, both 0.46 ns | own clock-tree check |
| Port-register skew and clock-pin slew at tt | 0.5 ns, 150 ps | port skew 0.22 ns at worst; clock-pin slew 122 ps worst, no pin over | sign-off clocks |
| Supply connection | every supply pin on its net | 0 pins off | sign-off grid |
| Power at tt (bench activity) | - | 124.4 mW (estimate: SRAMs at the locked 8 mW each) | sign-off power |
| Static IR drop | 3% per rail | 0.979% VDD, 0.983% VSS (17.7 mV), fed only at the met5 strap ends | sign-off ir |
| Slew and capacitance | clean | clean (worst slew 0.86 ns at ss against 1.5 ns) | sign-off electrical |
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

Closed in R18: the clock trees (insertion and skew at ss within their
limits on the routed design, with sign-off's extraction), sign-off's clocks
check, setup and hold in both modes at ss, tt and ff with extracted
parasitics, slew and capacitance, the supply grid and the IR drop, routing
without violations, antennas, DRC and LVS, equivalence with the RTL, the
gate-level bench, the frozen clock trees, logic and pins across the ECO
stage that `make signoff` runs on the routed database (`flow/eco.tcl`; on
R18 it found no miss and changed no cell, and on R14 it took setup from
-0.056 to +0.011 ns, `runs/r15_eco.rst`); the specification and documents
in `doc/`, the bit-exact reference model and its cases, the full RTL with
unit tests, the self-checking testbench (nine runs, checking the pass
schedule), coverage, mutants (the control survivor caught, the four others
proved masked by `make formal`), the four-state reset simulation, the scan
shift simulation, the floorplan and the outline, and the hand-off views of
R18 (`make views`, every view read back in OpenROAD, OpenSTA and KLayout,
`doc/integration.rst`). `signoff/pending` is empty.

The clock trees closed when the balance began to read the clock wires with
their own capacitance. The platform's met3 value, fitted to signal nets,
is 0.215 fF/um, and R17's extraction gave its trunk wires 0.149, so the balance
saw the far taps up to 0.2 ns late and slowed every other leaf to them. R17
ended at 3.53 ns and 0.65 ns of skew; R18, on the same placement, at 3.37
ns and 0.46 ns (`runs/r18_release.rst`, `doc/floorplan.rst` section 7).

Open and known weaknesses:
- The clock trees keep 0.13 ns of insertion and 0.14 ns of skew margin at
  ss. The earliest sinks hang on two-register `clkbuf_2` leaves that the
  balance on global-routing parasitics, which changes sizes only, cannot
  slow further.
- The balance on global-routing parasitics takes about 26 minutes, most of
  it in full parasitic estimates, and global routing 37 minutes in all.
- The ECO stage had not rerouted a net since the trunk nets got their
  non-default rule: on R17's and R18's databases it changed no cell. After
  release 1.1, `f611b0a` lets it rebuild a net still over a slew or
  capacitance limit (its wire and antenna diodes removed, a buffer beside
  the load, the net routed again) and holds the 94 trunk-rule nets as fixed
  metal while it routes, because a new router session marks 1,429 met3
  spacing faults on their wires that the flow's routing ended without
  (cause not found). On a copy of R17's database it took `din0[6]` from
  4.0 to 0.097 ns of slew at ss with slack unchanged within 7 ps, and
  sign-off's parasitics, routing, antenna, clocks, slack and frozen checks
  passed; the whole sign-off run was not made on that result. On R18's
  routed database the extended round changed no cell, and its DEF equals
  the release's net by net (only the order of pins in 94 connection lists
  differs) and its GDS has the same size.
- The clock wire values of the balance come from R17's extraction; a new
  placement or floorplan needs them fitted again (`scripts/clock_wire_caps.py`).
- Weaknesses of the function and the bench: tau and sigma enter the
  innovations only as one combination, so only their sum converges; the
  host bridge's busy guard cannot be seen at the specified clocks, since
  the core side is idle about 310 ns after a host reset falls and the
  earliest new access comes about 440 ns after it (a directed run at a 40
  ns core period, outside the specification and not in the bench, failed
  with the guard removed); four survivors among all mutants change no
  output, which `make formal` proves without shift mode
  (`doc/verification.rst` section 7); the planned size of about 48,100
  synthesized cells is above the first estimate of 38,000 placed cells
  (`doc/units.rst` section 5).
- R18 reused R17's synthesis, floorplan and placement through matching
  content stamps, and its stages ran in two calls of make (`make gds`,
  `make signoff`); the whole sign-off ran twice, the second time after the
  recorded figures were renewed.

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

`make signoff` took about 3 h 5 min of stage time for R18 (synthesis,
floorplan and placement 25.5 min in R17, clock trees to GDS 1 h 32 min,
ECO stage 6 min, whole sign-off 49 min at 11 jobs, own checks about 12 min)
and stays out of CI. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.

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
