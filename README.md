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

Release 1.5 is the current release and the hand-off. It is release 1.4's
function (release 1.2's peak qualification with four mends around the
resets and the applied correction word) and release 1.4's placement, with
release 2.0's clock structure for power: each clock gate drives one or two
leaf buffers, where release 1.4 copied every gate into each cluster of
eight of its registers. Two repair rounds follow routing.

![Routed layout](runs/r33_routed.png)

Final layout of release 1.5 in run R33, cells coloured by unit, clock-tree
cells in cyan and the cells of its repair rounds in red.

## Results

Release 1.5's figures come from run R33: the flow and sign-off
configuration of commit `f69784c` (`make signoff-lean`, which wrote its
record rows). Release 1.4's figures, for comparison, are those of run R31.
Limits are the specification's, at ss (1.60 V, 100 C) unless a corner is
named. Figures that rest on the SRAMs' typical-only views (SRAM paths,
power and IR drop) are estimates.

| Target | Limit | Release 1.4 (R31) | Release 1.5 (R33) | Check |
|---|---|---|---|---|
| Chirp time, tracker latency, dropped chirps | 5,120, 960 cycles, 0 | 4,193, 73 cycles, 0 | 4,193, 73 cycles, 0 | bench |
| Line and branch coverage | 90% | 99.7%, 98.9% | 99.7%, 98.9% | coverage |
| Mutants caught (all / control) | 85% / 70% | 26 of 30 / 20 of 20 | 26 of 30 / 20 of 20 | mutants |
| Equivalence, frozen outline, pins and clock trees | pass | pass (21 listed clock-tree changes) | pass (1 listed clock-tree change) | equiv, frozen |
| Setup func at ss / tt / ff | met | +0.109 / +2.501 / +3.543 ns | +0.133 / +2.706 / +3.688 ns | slack |
| Setup shift at ss / tt / ff | met | +15.95 / +17.45 / +18.07 ns | +16.07 / +17.55 / +18.14 ns | slack |
| Hold func at ss / tt / ff | met | +0.332 / +0.140 / +0.078 ns | +0.399 / +0.160 / +0.062 ns | slack |
| Hold shift at ss / tt / ff | met | +0.332 / +0.140 / +0.078 ns | +0.464 / +0.170 / +0.074 ns | slack |
| Hold buffers | under 8% of cell area | 0.07% (410 um2) | 0.04% (240 um2) | own hold |
| Insertion delay | 3.5 ns | clk_core 2.821 to 3.319 ns, clk_smp 2.831 to 3.273 ns | clk_core 2.832 to 3.306 ns, clk_smp 2.993 to 3.374 ns | own clock_tree |
| Skew | 0.6 ns | clk_core 0.498 ns, clk_smp 0.442 ns, both 0.498 ns | clk_core 0.475 ns, clk_smp 0.382 ns, both 0.543 ns | own clock_tree |
| Port-register skew, func | 0.5 ns on clk_core | 0.168 ns clk_core, 0.242 ns clk_smp | 0.197 ns clk_core, 0.186 ns clk_smp | clocks |
| Clock-pin slew at tt | 150 ps | 115.3 ps | 122.8 ps | clocks |
| Static IR drop | 3% per rail at ss | 1.170% VDD (18.7 mV), 1.174% VSS (18.8 mV) | 1.141% VDD, 1.144% VSS (18.3 mV) | ir |
| Slew and capacitance | clean | clean (worst slew 1.446 ns) | clean (worst slew 1.279 ns) | electrical |
| Routing DRC, antennas, DRC, LVS | clean | clean (density not checked) | clean (density not checked) | routing, antenna, drc, lvs |
| Supplies, macros, placement, gate-level bench, RTL | pass | pass | pass | grid, macros, placement, gatesim, rtl |
| Die area | 5,004,080 um2 | 5,004,079 um2 | 5,004,079 um2 | placement, goals |
| Cells | ceiling 76,000 | 48,573 synthesized, 58,917 placed (589,605 um2) | 48,573 synthesized, 57,953 placed (572,992 um2) | size, placement |
| Floorplan check, utilization | pass | 51 of 51, pass | 51 of 51, pass | own check-floorplan, utilization |
| Scan shift through every chain | pass | 40 of 40 shifts, 6,607 flops | 40 of 40 shifts, 6,607 flops | own scan |
| Four-state reset simulation | pass | pass | pass | own fourstate |
| Standard-cell power at tt | 38.866 mW (90% of release 1.2) | 44.625 mW, goal missed | 39.573 mW, goal missed by 0.707 mW | power, goals (power_tt) |
| Standard cells: clock network, registers, combinational, at tt | - | 16.656, 13.409, 14.561 mW | 11.681, 13.400, 14.492 mW | power |
| Total power at tt (SRAM macros 81.33 mW, estimate) | - | 125.96 mW | 120.91 mW | power |

Power is at tt with the testbench workload's activity. Checks marked own are
the project's scripts, the rest sign-off's. The releases' histories, change
lists and power breakdowns are in [doc/releases.rst](doc/releases.rst), and
the run records in [runs/](runs/README.rst).

## Status

A release counts as signed off only when the installed `signoff` command
reports SIGNOFF PASS for it.

- Release 1.5 is signed off by R33: `SIGNOFF PASS hawkweed_csu_lean: 30
  passed; not applicable: rebuilt, levels, faults, record`, the run `make
  signoff-lean NUM_CORES=11 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record` on the
  final database of `make lean-fix` (`runs/r33_release15.rst`), whose
  configuration was committed with its record rows at `f69784c`, and again
  by `make signoff` at commit `39a0afc` on the same database (`SIGNOFF PASS
  hawkweed_csu_lean: 31 passed`, the record check comparing every figure
  with `runs/signoff.csv`). Every own
  check passes but the row `power_tt`, whose only miss is the power goal,
  so `make signoff` exits with an error.
- Open: release 1.5's standard cells draw 39.573 mW at tt against the goal
  of 38.866 mW (the listed row in `signoff/pending`). That is 5.05 mW less
  than release 1.4 and 3.04 mW less than release 1.3's 42.610 mW, the
  figure under which the goal was first listed as missed.
- The hand-off views (`make views`) are built from R33's final database
  and sign-off run and read back with PASS (`doc/integration.rst`).
  Release 1.5 keeps release 1.4's pin positions.
- Release 1.4 stays signed off by R31 (and by `make signoff` at `8954d27`).
  Its clock stage, routing and two repair rounds (`make mend`, `make
  mend-fix`, `make signoff-mend`) run at commit `f69784c` and are outside
  the build and CI; `flow/mend_fix.tcl` stays in the build, because
  release 1.5's rounds read its port-buffer and placement sections.
- The make rules of the ECO releases 1.1 to 1.3 and of release 2.0's own
  variant run at commit `325101c`. Release 1.3 was never signed off
  (`SIGNOFF OPEN`, power goal), release 1.2 was signed off by R21 and R22,
  release 1.1 by R18, R20 and R22. Release 2.0 was never built to the end;
  release 1.5 carries its clock structure.

Open items, detailed with next steps in
[doc/releases.rst](doc/releases.rst) sections 5 and 11.4:

- The power goal (above). Release 1.3's data-path recovery, which saved
  0.574 mW on release 1.2, has not been run on release 1.5.
- The RTL elaborates at `LANES = 5`, which the specification allows, but
  its peak search does not end there, because the bin index has four bits.
  Only 3 and 4 lanes work; the release uses 3.
- Release 1.5's second repair round names one cell of the first round's
  database, chosen from a listing of its sink arrivals that is not
  committed. The clock balance on global-routing parasitics does not take
  clk_core and clk_smp together, and it left that second stage too small
  for its extracted wires.
- Detailed routing of release 1.5's first repair round left three met1
  spacing markers at two trunk-rule nets, which sign-off's routing and DRC
  checks do not count.
- R33 ran at 11 and 12 threads, make's default is 8; the flow's results at
  another thread count have not been compared.
- The hand-off constraints are valid only for this netlist at their corner
  and have been read by OpenSTA alone.
- The router reads trunk wires at the default width (R19), so those nets are
  held as fixed metal in every repair round.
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

    make                  # release 1.5's GDS (make lean-fix)
    make mend-source      # patched copy of release 1.4's function in build/mend/src
    make mend-place       # its synthesis and placement (also mend-synth)
    make lean-cts         # release 1.5's clock stage (also lean-grt, lean-route)
    make lean             # release 1.5's first repair round
    make lean-fix         # release 1.5's second repair round, final database and GDS
    make signoff          # release 1.5: build, sign-off, power at tt, own checks
    make views            # hand-off views of release 1.5 in build/handoff, read back
    make view-sdc-selftest  # stand-alone constraints against a mutated copy
    make pin-table        # tables of doc/integration.rst (also clock-table, driver-table)
    make place-global     # CI's placement (the flow of releases 1.4 and 1.5)
    make synth | floorplan | place | cts | route | gds   # the frozen RTL through the flow
    make early            # signoff --early on the frozen RTL's placed database
    make check-floorplan  # floorplan and scan targets, placed design
    make unit-layout      # unit positions of the final database
    make fourstate        # four-state reset simulation of the frozen RTL
    make scan             # scan shift simulation of every chain of the final database
    make formal           # masking proofs of the surviving mutants
    make access           # register port access times of the release's RTL at 3 and 4 lanes
