# Hawkweed-CSU

Hawkweed-CSU is the chirp synchronizer of a bistatic FMCW radar node. It
captures each dechirped chirp of a partner node from four receive channels,
measures 12 frequency bins around the beat frequency that it predicts, finds
the peak with its interpolated frequency and mid-chirp phase, and updates a
three-state Kalman tracker of slope, start time and carrier offset. After
every chirp it sends a 96-bit correction word to the DSP subsystem. Release
1.2 adds peak qualification, so a chirp whose peak magnitude is below the
threshold `PEAK_MIN` leaves the tracker's states unchanged and the tracker
coasts through a fade of the partner's direct path. Release 1.3 recovers
standard-cell power as an ECO on release 1.2's routed database, with the
same function, outline, pins and clock trees. Release 1.4, in work, mends
four function defects of release 1.2 (time stamps across a front-end reset,
the applied word of a strobe launched just before `corr_valid`, and
`corr_data` and `host_rdata` in the first cycle of their domain's reset).
Release 2.0, in work,
implements release 1.2's function again through the whole flow with a clock
structure designed for power. The block is one flat level in
sky130hd at an 80 MHz core clock with seven SRAM macros and three lanes
(`LANES = 3`).

![Routed layout](runs/r25_routed.png)

Final layout of release 1.3 in run R25, with the cells that its power stage
resized in red.

## Results

Release 1.3 is the latest release, built by run R25 (`make power`, stage
scripts of commit `14a77cf`) on release 1.2's final database of run R22
and judged by sign-off with the configuration of commit `49ac53c`. Release
1.2's figures are those of run R21 (commit `ed52f23`), which R22 repeated
from a clean clone of commit `50d5eae`. Limits are the specification's, at ss (1.60 V, 100 C)
unless a corner is named. Figures that rest on the SRAMs' typical-only views
(SRAM paths, power and IR drop) are estimates.

| Target | Limit | Release 1.2 (R21, R22) | Release 1.3 (R25) | Check |
|---|---|---|---|---|
| Chirp time, tracker latency, dropped chirps | 5,120, 960 cycles, 0 | 4,193, 73 cycles, 0 | 4,193, 73 cycles, 0 | bench |
| Line and branch coverage | 90% | 99.7%, 98.9% | 99.7%, 98.9% | coverage |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 26 of 30 / 20 of 20 | 26 of 30 / 20 of 20 | mutants |
| Equivalence, frozen outline, pins and clock trees | pass | pass | pass (logic frozen too) | equiv, frozen |
| Setup func at ss / tt / ff | met | +0.031 / +2.597 / +3.623 ns | +0.125 / +2.496 / +3.536 ns | slack |
| Setup shift at ss / tt / ff | met | +16.02 / +17.47 / +18.07 ns | +16.02 / +17.47 / +18.07 ns | slack |
| Hold func at ss / tt / ff | met | +0.402 / +0.164 / +0.052 ns | +0.422 / +0.159 / +0.052 ns | slack |
| Hold shift at ss / tt / ff | met | +0.431 / +0.181 / +0.077 ns | +0.433 / +0.176 / +0.073 ns | slack |
| Hold buffers | under 8% of cell area | 0.06% (350 um2) | 0.07% (375 um2) | own hold |
| Insertion delay | 3.5 ns | clk_core 2.926 to 3.402 ns, clk_smp 3.052 to 3.367 ns | clk_core 2.925 to 3.401 ns, clk_smp 3.041 to 3.372 ns | own clock_tree |
| Skew | 0.6 ns | clk_core 0.476 ns, clk_smp 0.315 ns, both 0.476 ns | clk_core 0.476 ns, clk_smp 0.330 ns, both 0.476 ns | own clock_tree |
| Port-register skew, func | 0.5 ns on clk_core | 0.225 ns clk_core, 0.185 ns clk_smp | 0.220 ns clk_core, 0.192 ns clk_smp | clocks |
| Clock-pin slew at tt | 150 ps | 142.6 ps | 141.8 ps | clocks |
| Static IR drop at tt | 3% per rail | 0.980% VDD, 0.984% VSS (17.7 mV) | 0.976% VDD, 0.980% VSS (17.6 mV) | ir |
| Slew and capacitance | clean | clean | clean | electrical |
| Routing DRC, antennas, DRC, LVS | clean | clean (density not checked) | clean (density not checked) | routing, antenna, drc, lvs |
| Supplies, macros, placement, gate-level bench, RTL | pass | pass | pass | grid, macros, placement, gatesim, rtl |
| Cells | ceiling 76,000 | 48,285 synthesized, 57,740 placed (581,562 um2) | 48,285 synthesized, 58,106 placed (574,303 um2) | size, placement |
| Change against the release before | - | 284 cells added, 13 resized, 2,347 nets rerouted | 1,926 cells resized, 366 antenna diodes added, 4,724 nets rerouted | frozen |
| Floorplan check, utilization | pass | 51 of 51, pass | 51 of 51, pass | own check-floorplan, utilization |
| Scan shift through every chain | pass | 40 of 40 shifts, 6,506 flops | 40 of 40 shifts, 6,506 flops | own scan |
| Four-state reset simulation | pass | pass | pass | own fourstate |
| Standard-cell power at tt | 38.866 mW (90% of release 1.2) | 43.184 mW | 42.610 mW (98.67%), goal missed | power, goals |
| Standard cells: clock network, registers, combinational | - | 16.118, 12.987, 14.079 mW | 16.117, 12.975, 13.518 mW | power |
| SRAM macros, fixed part at tt | - | 56.0 mW (the specification's 8 mW each) | 56.0 mW | power |
| SRAM macros, views' own figure at tt | - | 25.33 mW, estimate (typical views' clock-pin energy, independent of access) | 25.34 mW, estimate | power |
| Total power at tt | - | 124.52 mW (`power_mw`) | 123.95 mW (`power_mw`) | power |

Power is at tt with the testbench workload's activity. Checks marked own are
the project's scripts, the rest sign-off's. The power breakdown by class,
the attempts on the power goal, the change list and the releases' histories
are in [doc/releases.rst](doc/releases.rst).

## Status

A release counts as signed off only when the installed `signoff` command
reports SIGNOFF PASS for it.

- Release 1.3 is not signed off: its power goal is missed. A whole
  sign-off run with the record in place gave `SIGNOFF OPEN
  hawkweed_csu_power (not signed off): 30 passed; open: goals; not
  applicable: rebuilt, levels, faults`, the goal being the listed miss in
  `signoff/pending`. (R25's first whole run also failed the record check,
  for want of a row in `runs/signoff.csv`, which `--record` then wrote.)
  Every own check passes, and the hand-off views of release 1.3 are built
  and read back, their stand-alone constraints within 0.000004 ns of
  sign-off's slack.
- Release 1.2 is signed off by R21 and again by R22, every own check
  passing, the hand-off views built and read back.
- Release 1.1 (commit `de6d0cc`) is signed off by R18, again by R20 and R22.
- The hand-off constraints of every release stand alone, one file for each
  mode and corner (R24).

- Release 1.4 is not signed off. Its RTL and tests (`eco/mend/mend.patch`,
  applied after release 1.2's patch) pass sign-off's RTL checks (R29,
  commit `02a01f0`: lock, design, bench with 12 runs, coverage 99.7% of
  lines and 98.9% of branches, mutants 26 of 30 and 20 of 20 control). The
  bench run `mends` holds five parts, each failing on release 1.2's RTL and
  passing on release 1.4's. Its layout is a new run of the released flow in
  release 1.1's outline (`make mend`, flow commit `1bd79f4`, run R30,
  `runs/r30_release14.rst`), with a placement density of 0.45
  (`flow/mend.mk`) and 70% of met1's tracks for global routing
  (`flow/mend_global_route.tcl`). R30's sign-off of its final database
  (`make signoff-mend`) gave `SIGNOFF FAIL hawkweed_csu_mend (not signed
  off): 29 passed; failed: electrical, record`: setup +0.130 ns at ss, hold
  +0.078 ns at ff, clock-pin slew 115.3 ps at tt, port skew 0.342 ns on
  clk_core at ss, antenna, routing, DRC and LVS clean, gate-level bench,
  equivalence and frozen (clock trees, logic, pins, outline) pass. The
  record check fails because `runs/signoff.csv` has no row for release
  1.4 yet (a whole run with `--record` is due once it passes). Electrical fails on one
  pin: `scan_out[3]` has a slew of 3.053 ns at ss (limit 1.5 ns) at the end
  of a 3.15 mm wire from a buffer at x 3,154 um to the pin on the west edge.
  Of the own checks, clock_tree fails: clk_core's skew is 0.713 ns (limit
  0.6 ns), from four sinks that arrive early, the earliest a `u_writer`
  register at 2.714 ns on a trunk net. Floorplan (51 of 51), hold,
  utilization, four-state and scan (40 of 40 shifts, 6,607 flops) pass, and the die is
  release 1.1's (5,004,079 um2). Both misses need an ECO round on R30's
  database (`doc/releases.rst` section 10.3).
- Static IR drop is a target at ss. Release 1.4's sign-off configuration
  judges it at ss (1.60 V) with the workload's activity: on R30's final
  database the drop is 18.7 mV on VDD and 18.8 mV on VSS (1.17% of 1.60
  V; ir check passed), which leaves the chip grid at most 29 mV at 1.60 V
  (`doc/integration.rst` section 5). The power goal's figure comes from a
  run at tt (row `power_tt`): 44.64 mW of standard cells, over the goal of
  38.87 mW and over release 1.3's 42.61 mW (listed in `signoff/pending`).
  Releases 1.1 to 1.3 have not been judged at ss, so the IR rows of the
  table above are at tt.
- Release 2.0 is not signed off. Its committed structure (gates above
  the leaves, leaves of up to 30 registers, placement with the pins in
  place) was routed as trial T21n in run R28 (`runs/r28_release2_trials.rst`,
  flow scripts of commits `44366b4` and `6fbbf40`, in a trial folder; `make
  release2` has not run them). Sign-off of its final database gave
  `SIGNOFF FAIL hawkweed_csu_release2 (not signed off): 27 passed; failed:
  antenna, electrical, record; open: goals`: 23 trunk-rule nets over the
  antenna ratio (release 2.0 turned off the antenna repair at global
  routing after a router fault, GRT-0183) and one data net, 23 diode pins
  over the slew limit (diodes added after the repair round), no record row
  for a trial, and standard-cell power 39.835 mW against the goal of 38.866
  mW (release 1.3: 42.610 mW). DRC, LVS, equivalence, frozen pins and
  outline, timing and the other checks passed, and every own check passed
  (scan 40 of 40). Setup +0.417 ns at ss, clock-pin slew 124.0 ps and
  clk_core insertion 3.249 ns are better than release 1.2's; skew (0.519
  ns), hold in shift at ff (+0.052 ns) and port skew (0.249 ns) are worse.

| Clock power by part (estimate at global routing, mW) | Release 1.2 | Release 2.0 trial T21 (R28) |
|---|---|---|
| Trunk and taps, clock muxes, clk_scan feed | 1.22 | 1.15 |
| First stage | 2.14 | 2.12 |
| Second stage | 4.50 | 0.68 (67 buffers) |
| Balance pads | 0.68 | 0.50 |
| Clock gates | 5.91 (994 copies) | 1.27 (237 gates) |
| Leaf buffers and their nets | 2.94 (495) | 6.51 (493) |
| Clock network | 17.39 | 12.23 |
| Registers, all pins | 13.15 | 13.27 |
| Other cells | 15.34 | 16.73 |
| Standard cells (calibrated to sign-off) | 45.87 (43.18) | 42.23 (39.76) |
| Standard cells, sign-off's power check on the routed database | 43.18 (R22) | 39.81 (T21n, before antenna repair) |

Open items, detailed with next steps in
[doc/releases.rst](doc/releases.rst) section 5:

- Release 1.3 misses the power goal by 3.74 mW. Clock trees, clock gates
  and registers, which stay, draw 67% of standard-cell power, and even with
  no timing guard downsizing and buffer removal reach 41.45 mW at best.
- The clean-checkout `make -j3 signoff` of all three releases (R26, clone of
  commit `f6617dd`, `runs/r26_clean_signoff.rst`) has signed off releases 1.1
  and 1.2 again (`SIGNOFF PASS`, 31 passed each, lock check included, every
  figure equal to R22's, every own check passing) and built release 1.3 as
  R25 did, whose sign-off gave `SIGNOFF OPEN hawkweed_csu_power: 30 passed;
  open: goals` with every figure equal to R25's and every own check
  passing, in one call of make (7 h 52 min). Release 1.3's views, built
  there afterwards, read back with PASS and equal R25's.
- Release 2.0 misses the power goal: routed, its structure draws 39.81 mW
  of standard cells (T21n, sign-off's power check), 0.95 mW over the goal.
  The placement with the pins in place, the only one that routes globally,
  splits lanes 0 and 2 across the macro row, and the cells outside the
  clock network draw about 1.4 mW more than release 1.1's; the placement
  made as the released flow makes it, and one seeded from release 1.2's
  register places, keep the lanes together but congest global routing with
  data nets (R28 section 1). Its skew at global routing equals release
  1.2's 0.476 ns, with no margin. Release 2.0's whole sign-off, its own
  checks, views, release 1.3's data-path recovery and the clean-checkout
  `make signoff` are open; next steps in `doc/releases.rst` section 9.
- The recovery's guard does not judge paths whose nets are routed again for
  another pin. The repair round caught the one such miss of R25.
- Release 1.2 has less margin than 1.1: setup +0.031 ns at ss (SRAM path,
  estimate), clk_core insertion 3.402 ns and skew 0.476 ns, clock-pin slew
  142.6 ps. Release 1.3 keeps the clock figures and has +0.125 ns at ss.
- The first repair round of release 1.2 took three nets around the die
  (R20), and its second round's fix rests on a router rule read from trials.
  Patch cells at the smallest sizes lengthen those rounds.
- Three trunk-rule tap nets were routed again in release 1.2 (R23). Release
  1.3's stage holds all 94 before routing, and the released scripts of
  releases 1.1 and 1.2 stay as they are.
- Release 1.1's trees keep 0.13 ns insertion and 0.14 ns skew margin at ss.
- The router reads trunk wires at the default width (R19), so those nets are
  held as fixed metal.
- The clock balance takes 26 minutes, and its wire values need refitting
  after a placement change.
- The hand-off constraints are valid only for this netlist at their corner
  and have been read by OpenSTA alone.
- Only the sum of tau and sigma converges, the busy guard cannot be
  observed, four mutants survive (masked), the size is above the first
  estimate, and two release 1.2 cases lack a top-level test.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts in `$FLOW_HOME` with the sky130hd platform,
`$PDK_ROOT/sky130A` with its SRAM macros, Yosys with `read_slang`, OpenROAD,
KLayout, Verilator, Icarus Verilog, Python 3 with NumPy, and pytest
(installed by `.ci/run` when missing).

## Use

CI runs `bash .ci/run` on a clean checkout. Its jobs and times, the build
times and the folders are in [doc/releases.rst](doc/releases.rst) sections 6
to 8. Flow stages write to `build/flow` (`WORK=` moves it) and restart from
the first stage whose inputs changed, judged by a hash of their contents.

    make synth | floorplan | place | cts | route | gds
    make eco              # one ECO round on the routed design
    make qualify-source   # patched copy of release 1.2 in build/qualify/src
    make qualify          # release 1.2: synthesis, edit, two repair rounds, GDS
    make power            # release 1.3: power recovery, repair round, GDS
    make mend-source      # patched copy of release 1.4 in build/mend/src
    make mend             # release 1.4: new run of the released flow, repair round, GDS
    make signoff-mend     # release 1.4: build, sign-off, power at tt, own checks
    make release2-grt     # release 2.0 through global routing (make release2: on to the GDS)
    make release2-trial   # power estimate and timing of release 2.0 at global routing
    make views            # hand-off views of release 1.3 in build/handoff, read back
    make view-sdc-selftest  # stand-alone constraints against a mutated copy
    make pin-table        # tables of doc/integration.rst (also clock-table, driver-table)
    make -j3 signoff      # all three releases: rebuild, sign-off, own checks
    make own-checks       # own checks alone on an existing build
    make place-global     # CI's placement (release 1.4's flow)
    make early            # signoff --early on the placed database
    make check-floorplan  # floorplan and scan targets, placed design
    make unit-layout      # unit positions of the routed design
    make fourstate        # four-state reset simulation
    make scan             # scan shift simulation of every chain
