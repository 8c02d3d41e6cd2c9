# Hawkweed-CSU

Hawkweed-CSU is the chirp synchronizer of a bistatic FMCW radar node. It
captures each dechirped chirp of a partner node from four receive channels,
measures 12 frequency bins around the beat frequency that it predicts, finds
the peak with its interpolated frequency and mid-chirp phase, and updates a
three-state Kalman tracker of slope, start time and carrier offset. After
every chirp it sends a 96-bit correction word to the DSP subsystem. Release
1.2 adds peak qualification: a chirp whose peak magnitude is below the
threshold `PEAK_MIN` leaves the tracker's states unchanged, so the tracker
coasts through a fade of the partner's direct path. The block is one flat
level in sky130hd at an 80 MHz core clock with seven SRAM macros and three
lanes (`LANES = 3`).

![Routed layout](runs/r21_routed.png)

The picture is the final layout of release 1.2 (run R21): the seven macros
in one row, the lanes (red, orange, yellow) above sb2 to hist_q, the center,
tracker and register units in the north band, the front end (green) and part
of the peak unit in the south band, the clock trees (cyan) with their eight
taps along the north band, and the cells of the release 1.2 change in red.

## Release 1.2: signed off (R21, and again from a clean checkout by R22)

Release 1.2 adds the peak qualification of `doc/specification.rst` section
8.8 (`PEAK_MIN` at 0x01A, `WEAK_COUNT` at 0x01B, `STATUS[9]`) to release
1.1 as an ECO on release 1.1's final database. The RTL, model, bench and
case changes are the patch `eco/qualify/qualify.patch`, which make applies
to a copy of the repository (`make qualify-source`). `flow/qualify.tcl`
adds the cells of the change to the routed database in one incremental
routing session, and the unchanged repair round (`flow/eco.tcl`) then runs
twice, each time on sign-off's extraction of the database before it; the
second round's repair is `flow/qualify_repair.tcl` (`make qualify`).
`signoff/hawkweed_csu_qualify.toml` judges it with the same locked limits
and a `[frozen]` table against release 1.1's final database, and `make
signoff` runs both releases' sign-off and own checks.

**Release 1.2 is signed off**: `SIGNOFF PASS hawkweed_csu_qualify: 30
passed; not applicable: rebuilt, levels, faults, record` on the final
database of run R21 (`runs/r21_release.rst`, `runs/r21_signoff.txt`),
scripts of commit `ed52f23`, and every own check passed on it. R21 built
release 1.2's second repair round on R20's edit and first round, in R20's
clean clone (`runs/r20_release.rst`). That run wrote release 1.2's figures
to `runs/signoff.csv` (`--record`); a second whole sign-off of the same
database without `--record` gave `SIGNOFF PASS hawkweed_csu_qualify: 31
passed; not applicable: rebuilt, levels, faults`, its record check 18 of 18
items. Figures that rest on the SRAMs' typical-only views (setup,
power, IR) are estimates.

**R22 built both releases again from a clean clone of `50d5eae` with an
empty build folder**, through make alone, and signed both off: `SIGNOFF
PASS hawkweed_csu: 30 passed` and `SIGNOFF PASS hawkweed_csu_qualify: 30 passed`, every own check passing on
both databases, the hand-off views of release 1.2 built and read back
(`runs/r22_clean_signoff.rst`). Every figure of the table below came out
again. `make -j2 signoff` at 8 threads built release 1.1, signed it off and
ran release 1.2's edit; it was stopped after the edit and continued by
`make signoff-qualify` at 14 threads, so that the run ended inside the
working session (about 6 hours in all). The edit and both repair rounds repeated R20's
and R21's routing iteration for iteration. In the clone, sign-off's lock
check had no locked limits to compare (`N/A lock`); it passed in the
project's checkout for both configurations.

| Item | Limit | Release 1.2 (R21) | Release 1.1 (R18) | Source |
|---|---|---|---|---|
| Chirp processing time / tracker latency | 5,120 / 960 cycles | 4,193 / 73 cycles | 4,193 / 73 | sign-off bench (11 runs, 2 new) |
| Line and branch coverage | 90% | 99.7% lines, 98.9% branches | 99.7%, 98.9% | sign-off coverage |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 26 of 30 / 20 of 20 | 26 of 30 / 20 of 20 | sign-off mutants |
| Equivalence with the patched RTL | pass | pass, 6 of 6 items | - | sign-off equiv |
| Frozen outline, pins and clock trees | unchanged but the 33 new registers | pass, 0 changes to each | - | sign-off frozen |
| Setup at ss / tt / ff, func | met | +0.031 / +2.597 / +3.623 ns | +0.115 / +2.693 / +3.685 | sign-off slack |
| Setup at ss / tt / ff, shift | met | +16.02 / +17.47 / +18.07 ns | +16.08 at ss | sign-off slack |
| Hold at ss / tt / ff, func | met | +0.402 / +0.164 / +0.052 ns | +0.406 / +0.169 / +0.053 | sign-off slack |
| Hold at ss / tt / ff, shift | met | +0.431 / +0.181 / +0.077 ns | +0.455 / +0.184 / +0.079 | sign-off slack |
| Insertion delay at ss | 3.5 ns | clk_core 2.926 to 3.402 ns, clk_smp 3.052 to 3.367 ns | 2.907 to 3.367, 3.04 to 3.35 | own clock-tree check |
| Skew at ss | 0.6 ns | clk_core 0.476 ns, clk_smp 0.315 ns, both 0.476 ns | 0.460, 0.31, 0.460 | own clock-tree check |
| Port-register skew and clock-pin slew at tt | 0.5 ns, 150 ps | port skew 0.22 ns at worst; clock-pin slew 142.6 ps | 0.22 ns, 122 ps | sign-off clocks |
| Slew and capacitance | clean | clean | clean | sign-off electrical |
| Hold buffers | under 8% of cell area | 0.06% (350 um2) | 0.06% | own hold check |
| Placed cells, cell area | - | 57,740, 581,562 um2 | 57,275, 577,578 um2 | sign-off placement |
| Power at tt (bench activity) | - | 124.5 mW, macros 81.3 mW (estimate) | 124.4 mW | sign-off power |
| Static IR drop | 3% per rail | 0.980% VDD, 0.984% VSS (17.7 mV) | 0.979%, 0.983% | sign-off ir |
| Routing DRC, antennas, DRC (kit deck), LVS | clean | clean (density not checked) | clean | sign-off routing, antenna, drc, lvs |
| Supply connection, macros, placement | pass | pass | pass | sign-off grid, macros, placement |
| Gate-level bench, RTL check | pass | pass | pass | sign-off gatesim, rtl |
| Scan shift through every chain | pass | 40 of 40 chain shifts, 6,506 flops (825 and 826 on chains 2 and 3) | 40 of 40, 6,473 | own scan check |
| Four-state reset simulation | pass | pass, STATUS, PEAK_MIN and WEAK_COUNT 0 after reset | pass | own check |
| Floorplan check, utilization | pass | 51 of 51, pass | 51 of 51, pass | own checks |

The change, from sign-off's frozen check against release 1.1's final
database and from the two databases' cell lists:

| Change | Count | Area |
|---|---|---|
| Cells added | 284: 195 patch cells (191 of the patch logic, 4 gates on the tracker's decodes), 33 registers, 56 repair buffers | 3,483 um2 |
| Cells resized | 13: 10 gates and 2 registers of release 1.1, and one `clkbuf_8` on a data path swapped for `buf_8` | +47.5 um2 |
| Antenna diodes | 181 added, 6 moved by the second round (the frozen check counts them as moved cells) | 453 um2 |
| Cells removed or moved | none | - |
| Nets rerouted | 2,347 (the frozen check's count, against release 1.1) | - |

Cell area rose from 577,578 to 581,562 um2 (+0.69%). The edit alone
missed setup by 18.3 ns and slew on 567 pins, because its patch cells are
mapped at the smallest sizes (R20). The first repair round sized and
buffered them and left setup -0.081 ns and 34 slew pins: its incremental
global routing took three new nets across the macro row around the whole
die. The second round moved two patch loads off the `scan_mode` port net,
rebuilt seven nets and moved a cell of each into another global-routing
cell so that they were routed again, and routed 59 nets in 25 minutes
(`runs/r21_release.rst`).

## Release 1.1

Release 1.1 is commit `de6d0cc`, signed off by run R18
(`runs/r18_release.rst`). R20 rebuilt it from a clean clone with an empty
build folder (`make eco`, 166 minutes at 8 threads) and ran its whole
sign-off again on commit `0257cb8`: `SIGNOFF PASS hawkweed_csu: 31 passed;
not applicable: rebuilt, levels, faults`, with every figure equal to R18's,
and every own check passed. That run also judges the repair round as
extended after release 1.1 (`f611b0a`), which changes no cell of this
database. R22 built and signed it off once more from a clean clone of
`50d5eae` (`SIGNOFF PASS hawkweed_csu: 30 passed`, every figure equal to
R18's, every own check passed). **Release 1.1 is signed off.** Figures that rest on the SRAMs'
typical-only views are estimates.

| Target | Limit | Result (R18, equal in R20) | Source |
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
| Power at tt (bench activity) | - | 124.4 mW, of which the macros 81.3 mW (estimate) | sign-off power |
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

The power is the bench workload's at tt. Sign-off adds the locked 8 mW to
each macro's own figure from its view, so the seven macros give 81.3 mW of
the 124.4 mW, and the figure is an estimate.

## Status

Closed: release 1.1, signed off by R18 and again by R20 and R22 from clean
clones, with the extended repair round of `f611b0a`; release 1.2, signed
off by R21 (SIGNOFF PASS, every own check passes, hand-off views built and
read back, `doc/integration.rst` updated) and built and signed off again
from a clean checkout by R22; the cause of the three trunk-rule nets that
incremental global routing took up (R23); the cause of the trunk-rule faults
that a new router session marks (`runs/r19_trunk_rule_faults.rst`).

Open, with the next step:
- R22 ran as two calls of make in one clean clone (the second from
  release 1.2's first repair round on, at 14 threads), not one call; no
  file changed between them. One uninterrupted `make -j2 signoff` at 8
  threads would take about 6 hours by R22's stage times (release 1.2's
  repair rounds and sign-off at 8 and 7 threads as in R20, R21 and R22).
- Release 1.2's margins are smaller than release 1.1's: setup at ss in func
  +0.031 ns (release 1.1: +0.115 ns; the worst path is an SRAM read path
  whose figure is an estimate), clk_core insertion 3.402 ns and skew 0.476 ns
  at ss (3.367 and 0.460 ns), and clock-pin slew 142.6 ps at tt against 150
  ps (122 ps), on a new register that joined an existing leaf.
- The first repair round's incremental global routing took three new
  nets around the die while the macro-row channels had room (R20); the
  second round routes such nets again by moving a cell of each into
  another global-routing cell (`flow/qualify_repair.tcl`). That a net is
  taken up again only when a pin changes its routing cell is read from
  trials, not from the router's source (`runs/r21_release.rst` section 2).
- The patch cells are mapped at the smallest sizes, so the edit alone
  misses setup by 18.3 ns and the first repair round resizes and buffers
  them; sizing the patch in the edit before its routing would shorten the
  rounds.
- Three tap nets with the trunk rule were routed again in the edit and the
  first round (`GRT-0273 Disabled NDR`), with no cell on them changed. The
  cause is known (`runs/r23_rule_net_hold.rst`): when incremental global
  routing leaves overflow, it routes again every net that crosses an
  overflowed edge, whether its pins moved or not, and drops the rule of a
  congested net for that routing; the flow holds the trunk-rule nets as
  special nets only after global routing, for detailed routing. Holding
  them before `global_route -start_incremental` kept all 94 and routed the
  edit clean (trial e11 of R23); in the repair round the same hold stops
  legalization on cells under the held met1 and met2 wires (e12), and a
  hold of their met3 and met4 shapes only passed legalization and global
  routing with all 94 kept (e15; detailed routing not run). The flow
  does not hold them early yet, since that builds both releases again;
  that is the next step. The three nets keep the rule and their
  0.6 um met3 and met4 wires, and run 60 to 762 um at 0.14 um on met1 and
  met2, which the rule allows (it widens met3 and met4 only) and which
  release 1.1's trunk-rule nets also have (up to 747 um of met2). The clock
  trees meet their limits with them (`runs/r21_release.rst` section 6).
- The clock trees of release 1.1 keep 0.13 ns of insertion and 0.14 ns of
  skew margin at ss. The earliest sinks hang on two-register `clkbuf_2`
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
  change (`scripts/clock_wire_caps.py`).
- Weaknesses of the function and the bench: tau and sigma enter the
  innovations only as one combination, so only their sum converges; the
  host bridge's busy guard cannot be seen at the specified clocks; four
  survivors among all mutants change no output, which `make formal` proves
  without shift mode (`doc/verification.rst` section 7); the planned size
  of about 48,100 synthesized cells is above the first estimate of 38,000
  placed cells. For release 1.2, a `PEAK_MIN` write in the cycle of the
  comparison and the saturation of `WEAK_COUNT` through the register port
  are not tested at the top level (`doc/verification.rst` section 2.1).

The own clock-tree check counts two sinks without a clock arrival: `clk1`
of `hist_i` and `hist_q`, the unused history port, which is tied low. The
own check `clock_slew` is gone: the SDC sets no clock-path slew limit, so
it measured nothing, and clock-pin slew is judged by sign-off's clocks check
(`doc/verification.rst` section 6).

RTL freeze: release 1.1's RTL of commit `6b24372` is frozen, and with it the
outline: a die of 4,999.28 x 1,000.96 um (5,004,079 um2) and a core of
4,979.04 x 979.20 um (4,875,476 um2), from the 46% starting utilization and
the 5:1 aspect (`doc/floorplan.rst`). Release 1.2 changes the RTL only
through `eco/qualify/qualify.patch`.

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
flow through global placement run beside them. For release 1.2 it makes the
patched copy (`make qualify-source`), runs its model tests, cases and
four-state simulation, and runs `signoff run signoff/hawkweed_csu_qualify.toml
--only lock,design,bench,mutants,coverage` beside the other jobs. `signoff run --early` on the
placed database and the floorplan check follow, and the run ends with a line
`ci: N passed, M failed`.

CI's flow (`make place-global`) places wirelength-driven and then runs
detailed placement alone, which gives the checks legal rows and connected
supplies. Timing-driven global placement and repair_design are flow steps,
not checks, and they move from CI to `make place` and `make signoff`: they
took 18 of the 31 minutes that CI took on commit `f8cbc4e`. Every check
stays in CI on the same kind of database (`3_place.odb`), so CI still fails
on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply. The threads are pinned for 15 cores: 6 for
each of the two RTL sign-off jobs, 3 for the flow and 12 for the early run
beside the floorplan check (`CI_SIGNOFF_THREADS`, `CI_FLOW_THREADS`,
`CI_CHECK_THREADS`). `.ci/run` on commit `679da5d` in a clean clone with an
empty HOME passed 13 of 13 steps in 15.2 minutes, niced beside a sign-off
run of release 1.2 at 12 cores (R21).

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
    make qualify-source     # the patched copy of release 1.2 in build/qualify/src
    make qualify            # release 1.2: patched synthesis, the edit, two repair rounds, GDS
    make views              # hand-off views of release 1.2 in build/handoff, read back
    make pin-table          # tables of doc/integration.rst (also clock-table)
    make -j2 signoff        # both releases: rebuild, whole sign-off runs, own checks
    make own-checks         # the own checks alone on an existing build
    make place-global       # CI's placement: wirelength-driven, detailed placement only
    make early              # signoff --early on the placed database
    make check-floorplan    # floorplan and scan targets on the placed design
    make unit-layout        # unit positions, long paths and band crossings of the routed design
    make fourstate          # four-state reset simulation in Icarus
    make scan               # scan shift simulation through every chain

`make signoff` runs `signoff-base` (release 1.1's sign-off and own checks)
and `signoff-qualify` (the release 1.2 build, its sign-off with
`signoff/hawkweed_csu_qualify.toml` and the own checks on its database),
which can run side by side after the base database is built. Its tables are
`build/signoff/own.txt` and `build/signoff/own_qualify.txt`. The stage times
of R20 and R21 are in their records; the release 1.1 build took 166
minutes, the release 1.2 edit 65 minutes and its repair rounds 84 and 25
minutes (R20, R21), and release 1.2's sign-off 41 minutes at 12 cores
(R21). `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, ports and registers, unit boundaries, floorplan and clock trees, model, verification, design review, integration datasheet (its pin and clock tables generated by `scripts/views/`) |
| `rtl/` | one SystemVerilog module per file; `csu_lane_rom.sv` is generated by `scripts/gen_lane_rom.py` |
| `model/` | bit-exact reference model, stimulus and case generator, model tests |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | generated vectors; `tests/unit/` unit testbenches; `tests/fourstate/` and `tests/scan/` the reset and scan simulations |
| `constraints/` | `func.sdc` and `shift.sdc` for sign-off, `flow.sdc` for the flow from the clock tree on |
| `flow/` | ORFS configuration (`config.mk` and the stage files `place.mk`, `cts.mk`, `route.mk`) and hook scripts, repair round (`eco.tcl`), release 1.2 edit (`qualify.tcl`, `qualify_map.tcl`, `eco_route.tcl`) and its second round's repair (`qualify_repair.tcl`) |
| `eco/qualify/` | release 1.2: the patch of RTL, model, bench and cases, and the patch logic (`patch.sv`) that the edit adds |
| `signoff/` | sign-off configurations of both releases and their shared part, locked limits, pending rows |
| `scripts/` | own sign-off checks (`scripts/signoff/`), hand-off views and their read-back (`scripts/views/`), floorplan check, layout picture, lane ROM generator |
| `runs/` | run table, run records and layout pictures |
