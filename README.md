# Hawkweed-CSU

Hawkweed-CSU is the chirp synchronizer of a bistatic FMCW radar node. It
captures each dechirped chirp of a partner node from four receive channels,
measures 12 frequency bins around the beat frequency that it predicts, finds
the peak with its interpolated frequency and mid-chirp phase, and updates a
three-state Kalman tracker of slope, start time and carrier offset. After
every chirp it sends a 96-bit correction word to the DSP subsystem. A chirp
whose peak magnitude is below the threshold `PEAK_MIN` leaves the tracker's
states unchanged, so the tracker coasts through a fade of the partner's
direct path. The block is one flat level in sky130hd at an 80 MHz core
clock with seven SRAM macros and three lanes (`LANES = 3`).

Release 1.4 is the current release and the hand-off. It is release 1.2's
function (peak qualification on release 1.1) with four mends: time stamps
across a front-end reset, the applied word of a strobe launched just before
`corr_valid`, and `corr_data` and `host_rdata` in the first cycle of their
domain's reset. It is a new run of the flow in release 1.1's outline with
two repair rounds on the routed database.

![Routed layout](runs/r31_routed.png)

Final layout of release 1.4 in run R31, with the cells of its second repair
round in red.

## Results

Release 1.4's figures come from run R31: the flow and sign-off
configuration of commit `6c31d9b` (`make signoff-mend`), its record rows
committed at `325101c`. Release 1.3's figures, for comparison, are those of
run R25. Limits are the specification's, at ss (1.60 V, 100 C) unless a
corner is named. Figures that rest on the SRAMs' typical-only views (SRAM
paths, power and IR drop) are estimates.

| Target | Limit | Release 1.3 (R25) | Release 1.4 (R31) | Check |
|---|---|---|---|---|
| Chirp time, tracker latency, dropped chirps | 5,120, 960 cycles, 0 | 4,193, 73 cycles, 0 | 4,193, 73 cycles, 0 | bench |
| Line and branch coverage | 90% | 99.7%, 98.9% | 99.7%, 98.9% | coverage |
| Mutants caught (all / control) | 85% / 70% | 26 of 30 / 20 of 20 | 26 of 30 / 20 of 20 | mutants |
| Equivalence, frozen outline, pins and clock trees | pass | pass (logic frozen too) | pass (21 listed clock-tree changes, logic frozen too) | equiv, frozen |
| Setup func at ss / tt / ff | met | +0.125 / +2.496 / +3.536 ns | +0.109 / +2.501 / +3.543 ns | slack |
| Setup shift at ss / tt / ff | met | +16.02 / +17.47 / +18.07 ns | +15.95 / +17.45 / +18.07 ns | slack |
| Hold func at ss / tt / ff | met | +0.422 / +0.159 / +0.052 ns | +0.332 / +0.140 / +0.078 ns | slack |
| Hold shift at ss / tt / ff | met | +0.433 / +0.176 / +0.073 ns | +0.332 / +0.140 / +0.078 ns | slack |
| Hold buffers | under 8% of cell area | 0.07% (375 um2) | 0.07% (410 um2) | own hold |
| Insertion delay | 3.5 ns | clk_core 2.925 to 3.401 ns, clk_smp 3.041 to 3.372 ns | clk_core 2.821 to 3.319 ns, clk_smp 2.831 to 3.273 ns | own clock_tree |
| Skew | 0.6 ns | clk_core 0.476 ns, clk_smp 0.330 ns, both 0.476 ns | clk_core 0.498 ns, clk_smp 0.442 ns, both 0.498 ns | own clock_tree |
| Port-register skew, func | 0.5 ns on clk_core | 0.220 ns clk_core, 0.192 ns clk_smp | 0.168 ns clk_core, 0.242 ns clk_smp | clocks |
| Clock-pin slew at tt | 150 ps | 141.8 ps | 115.3 ps | clocks |
| Static IR drop | 3% per rail at ss | at tt only: 0.976% VDD, 0.980% VSS (17.6 mV) | at ss: 1.170% VDD (18.7 mV), 1.174% VSS (18.8 mV) | ir |
| Slew and capacitance | clean | clean | clean (worst slew 1.446 ns at ss) | electrical |
| Routing DRC, antennas, DRC, LVS | clean | clean (density not checked) | clean (density not checked) | routing, antenna, drc, lvs |
| Supplies, macros, placement, gate-level bench, RTL | pass | pass | pass | grid, macros, placement, gatesim, rtl |
| Die area | 5,004,080 um2 | 5,004,079 um2 | 5,004,079 um2 | placement, goals |
| Cells | ceiling 76,000 | 48,285 synthesized, 58,106 placed (574,303 um2) | 48,573 synthesized, 58,917 placed (589,605 um2) | size, placement |
| Floorplan check, utilization | pass | 51 of 51, pass | 51 of 51, pass | own check-floorplan, utilization |
| Scan shift through every chain | pass | 40 of 40 shifts, 6,506 flops | 40 of 40 shifts, 6,607 flops | own scan |
| Four-state reset simulation | pass | pass | pass | own fourstate |
| Standard-cell power at tt | 38.866 mW (90% of release 1.2) | 42.610 mW, goal missed | 44.625 mW, goal missed | power, goals (R31: power_tt) |
| Standard cells: clock network, registers, combinational, at tt | - | 16.117, 12.975, 13.518 mW | 16.656, 13.409, 14.561 mW | power |
| SRAM macros at tt: fixed part, views' own figure | - | 56.0 mW, 25.34 mW (estimate) | 56.0 mW, 25.33 mW (estimate) | power |
| Total power at tt | - | 123.95 mW | 125.96 mW | power |

Power is at tt with the testbench workload's activity. Checks marked own are
the project's scripts, the rest sign-off's. The releases' histories, change
lists and power breakdowns are in [doc/releases.rst](doc/releases.rst), and
the run records in [runs/](runs/README.rst).

## Status

A release counts as signed off only when the installed `signoff` command
reports SIGNOFF PASS for it.

- Release 1.4 is signed off by R31: `SIGNOFF PASS hawkweed_csu_mend: 30
  passed; not applicable: rebuilt, levels, faults, record`, the run
  `make signoff-mend NUM_CORES=11 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`
  at commit `6c31d9b` (`runs/r31_release14.rst`), and again by `make
  signoff` at commit `8954d27` on the same database (`SIGNOFF PASS
  hawkweed_csu_mend: 31 passed`, the record check comparing every figure
  with `runs/signoff.csv`). Every own check passes but the row `power_tt`,
  whose only miss is the power goal, so `make signoff` exits with an error.
- Open: release 1.4's standard cells draw 44.625 mW at tt against the goal
  of 38.866 mW (the listed row in `signoff/pending`). Release 1.4 is a new
  run of the flow and does not yet carry release 1.3's power recovery, which
  reached 42.610 mW on release 1.2 and also missed the goal.
- Static IR drop is judged at ss, the target's corner, with the workload's
  activity: 18.8 mV (1.17% of 1.60 V) on release 1.4, which leaves the chip
  grid at most 29 mV at the strap ends at 1.60 V (`doc/integration.rst`
  section 5). Releases 1.1 to 1.3 were judged at tt only.
- The hand-off views (`make views`) are built from R31's final database and
  sign-off run and read back with PASS (`doc/integration.rst`, which gives
  release 1.4's figures and tables). Release 1.4 is a new run of the flow,
  so its pin positions differ from those of releases 1.1 to 1.3 (same
  edges and layers).
- The make rules of the ECO releases (release 1.1's repair round on the
  base flow, release 1.2's edit and repair rounds, release 1.3's power
  stage) and of release 2.0's variant run at commit `325101c`. Their
  scripts stay in the tree, outside the build and CI. Release 1.3 was
  never signed off (`SIGNOFF OPEN`, power goal), release 1.2 was signed off
  by R21 and R22, release 1.1 by R18, R20 and R22.
- Release 2.0 (release 1.2's function with a clock structure for power) is
  not signed off: its routed trial T21n failed antenna, electrical and
  record and missed the power goal at 39.81 mW (R28). Its flow starts from
  release 1.2's final database and would need to start from release 1.4's.

Open items, detailed with next steps in
[doc/releases.rst](doc/releases.rst) sections 5 and 10.4:

- The power goal (above).
- The RTL elaborates at `LANES = 5`, which the specification allows, but
  its peak search does not end there, because the bin index has four bits.
  Only 3 and 4 lanes work; the release uses 3.
- Release 1.4's second repair round names cells of R30's database, and its
  delay cells were chosen from a listing of R30's sink arrivals that is not
  committed. Its detailed routing left two met1 spacing markers against a
  non-default rule's wider spacing, which sign-off's routing and DRC checks
  do not count.
- R31 ran at 11 threads, make's default is 8; the flow's results at
  another thread count have not been compared.
- The hand-off constraints are valid only for this netlist at their corner
  and have been read by OpenSTA alone.
- The router reads trunk wires at the default width (R19), so those nets are
  held as fixed metal. The clock balance takes about 26 minutes, and its
  wire values need refitting after a placement change.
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

    make                  # release 1.4's GDS (make mend-fix)
    make mend-source      # patched copy of release 1.4 in build/mend/src
    make mend-route       # release 1.4 through routing (also mend-synth, mend-place)
    make mend             # release 1.4's first repair round
    make mend-fix         # release 1.4's second repair round, final database and GDS
    make signoff          # release 1.4: build, sign-off, power at tt, own checks
    make views            # hand-off views of release 1.4 in build/handoff, read back
    make view-sdc-selftest  # stand-alone constraints against a mutated copy
    make pin-table        # tables of doc/integration.rst (also clock-table, driver-table)
    make place-global     # CI's placement (release 1.4's flow)
    make synth | floorplan | place | cts | route | gds   # the frozen RTL through the flow
    make early            # signoff --early on the frozen RTL's placed database
    make check-floorplan  # floorplan and scan targets, placed design
    make unit-layout      # unit positions of the final database
    make fourstate        # four-state reset simulation of the frozen RTL
    make scan             # scan shift simulation of every chain of the final database
    make formal           # masking proofs of the surviving mutants
    make access           # register port access times of release 1.4 at 3 and 4 lanes
