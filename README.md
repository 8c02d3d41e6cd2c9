# Hawkweed-CSU

Hawkweed-CSU is the chirp synchronizer of a bistatic FMCW radar node. It
captures each dechirped chirp of a partner node from four receive channels,
measures 12 frequency bins around the beat frequency that it predicts, finds
the peak with its interpolated frequency and mid-chirp phase, and updates a
three-state Kalman tracker of slope, start time and carrier offset. After
every chirp it sends a 96-bit correction word to the DSP subsystem. The block
is one flat level in sky130hd at an 80 MHz core clock with seven SRAM macros
and three lanes (`LANES = 3`).

![Routed layout](runs/r10_routed.png)

The picture is the routed design of run R10: the seven macros in one row, the
lanes (red, orange, yellow) and the peak and tracker units in the north
band, the front end (green) in the south band, and the clock trunks, taps and
tree buffers (cyan).

## Targets and results

Figures come from commit `0ff3bd6` and run R10 (record in `runs/r10_release.rst`),
the first full pass from an empty build folder, whose detailed routing was
cut at two iterations so that a whole sign-off run could be made on it.
Sign-off figures are from `signoff run signoff/hawkweed_csu.toml` on R10,
both modes, every corner, with extracted parasitics. The clock-tree and hold
figures of the own checks used the flow's extracted SPEF (OpenRCX, one
corner's rules for all three corners) in place of sign-off's. Figures that
rest on the SRAMs' typical-only views are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Chirp processing time | 5,120 cycles | 4,193 cycles | sign-off bench |
| Tracker latency | 960 cycles | 73 cycles | sign-off bench |
| Dropped chirps at 5,120-cycle interval | 0 | 0 | sign-off bench |
| Line and branch coverage | 90% | 99.7% lines, 98.9% branches | sign-off coverage |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 26 of 30 / 19 of 20 | sign-off mutants |
| Placed cells | about 38,000 (ceiling 76,000) | 49,588 placed (48,143 synthesized, LANES = 3) | R10 |
| Utilization | 46% at the floorplan | 46.00% at the floorplan, 48.19% routed | own utilization check |
| Die (frozen) | 5:1 strip | 4,999.28 x 1,000.96 um (5,004,079 um2), 4.994:1 | own utilization check |
| Setup at ss, func | met | -2.606 ns (tracker operand path), 95 of 13,983 endpoints, TNS -44.4 ns (estimate) | sign-off slack |
| Hold at ss / tt / ff, func | met | -0.548 / -0.440 / -0.328 ns (scan paths in the tracker) | sign-off slack |
| Hold at ss / tt / ff, shift | met | -0.808 / -0.530 / -0.364 ns at the host outputs | sign-off slack |
| Hold at tt, both modes (own) | met | -0.448 ns func, -0.521 ns shift | own hold check |
| Hold buffers | under 8% of cell area | 0.24% (128 cells, 1,311 um2) | own hold check |
| Insertion delay at ss | 3.5 ns | clk_core 2.81 to 4.95 ns, clk_smp 2.88 to 3.58 ns | own clock-tree check |
| Skew at ss | 0.6 ns | clk_core 2.14 ns, clk_smp 0.69 ns, both 2.14 ns | own clock-tree check |
| Clock-pin slew at tt | 150 ps | 370 ps worst, 53 of 6,475 pins over | sign-off clocks |
| Power at tt (bench activity) | - | 122.3 mW (estimate: SRAMs at the locked 8 mW each) | sign-off power |
| Static IR drop | 3% per rail | not measured: 96 trunk cell supply pins unconnected | sign-off ir (error) |
| Antennas | clean | 141 nets over the rules | sign-off antenna |
| Routing DRC | clean | 20,851 markers of the router's checker (detailed routing cut at 2 iterations) | sign-off routing |
| Equivalence, RTL, gate-level bench | pass | pass | sign-off equiv, rtl, gatesim |
| Scan shift through every chain | pass | 40 of 40 chain shifts, each reset asserted in turn | own scan check |
| Four-state reset simulation | pass | pass | own check |
| Floorplan check | pass | 50 of 50 | own check |
| LVS | clean | 1,361 shorts in the extracted layout (unfinished route) | sign-off lvs |
| DRC (kit deck) | clean | 6,738 markers (4,968 of m1.2, 810 of m2.2, 740 of m3.2), density not checked | sign-off drc |

## Status

The design is not signed off: the whole sign-off run on R10 ended with SIGNOFF FAIL, 19 checks passed and 11 failed, each failure now listed in `signoff/pending`. Closed: the specification and documents in `doc/`, the
bit-exact reference model and its cases, the full RTL with unit tests, the
self-checking testbench (nine runs), coverage, mutants, equivalence of the
final netlist with the synthesized one and with the RTL, the gate-level bench,
the four-state reset simulation, the scan shift simulation through every
chain with each reset asserted, the floorplan and the outline, and a flow
that builds the design from an empty folder to GDS (`make gds`) with
balanced clock trunks, clock-gate copies at the leaves, scan stitched by
location and global routing without overflow.

Open, each with its figure in `signoff/pending` and above:
- Detailed routing does not converge: 40,607 violations after the first
  iteration, 21,390 after the third, most of them met1 shorts and spacing in
  the dense parts of the north band and the front end. R10 was cut at two
  iterations to make the whole sign-off run, so routing, antenna, electrical
  and slack fail there.
- The clock trees miss the insertion limit on clk_core (4.95 ns routed
  against 3.5 ns) and the skew limit on both clocks. The trunk meets its
  budget within 0.7 ns; the trees below the taps take 1.0 to 2.7 ns against
  1.3 ns (`runs/r08_cts_trunk.rst`, `doc/floorplan.rst` section 7).
- Setup at ss (-2.6 ns) and hold at every corner in both modes, because no
  repair ran after global routing and no ECO round has run. `make eco`
  exists (`flow/eco.tcl`) but has not been run.
- The hand-off views of R10 (`make views`: GDS, netlist, SPEF, abstract LEF,
  Liberty at ss and ff, SDC) were built from the unfinished route, and their
  Liberty was written from the flow's constraints.
- The IR analysis could not run, because 24 trunk cells had no supply
  connection in R10. The flow now connects them.
- Weaknesses found earlier: tau and sigma enter the innovations only as one
  combination, so only their sum converges; no bench run catches the removal
  of the host bridge's busy guard; four mutant survivors change no port;
  placed cells are 49,588 against the planned 38,000 at the smallest
  accepted lane count (within the 76,000 ceiling).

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
generator, runs the four-state reset simulation, `signoff run
signoff/hawkweed_csu.toml --only lock,design,bench,mutants,coverage`, the
flow through placement, `signoff run --early` on the placed database and the
floorplan check, and ends with a line `ci: N passed, M failed`. On this machine it took 46 minutes on commit `0ff3bd6` in a clean clone with an empty HOME (8 passed, 0 failed), most of it synthesis and placement at 8 threads, over the 20-minute aim.

Flow stages write to `build/flow` (`WORK=` moves it) and restart from the
first stage whose inputs changed, judged by a hash of their contents:

    make synth | floorplan | place | cts | route | gds
    make eco                # one ECO round on the routed database
    make views              # hand-off views in build/handoff
    make signoff            # rebuild to GDS, whole sign-off run, own checks
    make own-checks         # the own checks alone on an existing build
    make early              # signoff --early on the placed database
    make check-floorplan    # floorplan and scan targets on the placed design
    make fourstate          # four-state reset simulation in Icarus
    make scan               # scan shift simulation through every chain

`make signoff` takes several hours on this machine and stays out of CI.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, ports and registers, unit boundaries, floorplan and clock trees, model, verification, design review |
| `rtl/` | one SystemVerilog module per file; `csu_lane_rom.sv` is generated by `scripts/gen_lane_rom.py` |
| `model/` | bit-exact reference model, stimulus and case generator, model tests |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | generated vectors; `tests/unit/` unit testbenches; `tests/fourstate/` and `tests/scan/` the reset and scan simulations |
| `constraints/` | `func.sdc` and `shift.sdc` for sign-off, `flow.sdc` for the flow from the clock tree on |
| `flow/` | ORFS configuration (`config.mk`, `cts.mk`) and hook scripts, ECO script |
| `signoff/` | sign-off configuration, locked limits, pending rows |
| `scripts/` | own sign-off checks (`scripts/signoff/`), floorplan check, layout picture, lane ROM generator |
| `runs/` | run table, run records and layout pictures |
