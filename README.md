# Hawkweed-CSU

Hawkweed-CSU is the chirp synchronizer of a bistatic FMCW radar node. It
captures each dechirped chirp of a partner node from four receive channels,
measures 12 frequency bins around the beat frequency that it predicts, finds
the peak with its interpolated frequency and mid-chirp phase, and updates a
three-state Kalman tracker of slope, start time and carrier offset. After
every chirp it sends a 96-bit correction word to the DSP subsystem. Release
1.2 adds peak qualification, so a chirp whose peak magnitude is below the
threshold `PEAK_MIN` leaves the tracker's states unchanged and the tracker
coasts through a fade of the partner's direct path. The block is one flat
level in sky130hd at an 80 MHz core clock with seven SRAM macros and three
lanes (`LANES = 3`).

![Routed layout](runs/r21_routed.png)

Final layout of release 1.2 in run R21, with the cells of its change in red.

## Results

The figures are those of release 1.2, the latest signed-off release, on
the final database of run R21 (commit `ed52f23`). Run R22 built it again
from a clean clone of commit `50d5eae` and gave every figure again. Limits
are the specification's, at ss (1.60 V, 100 C) unless a corner is named.
Figures that rest on the SRAMs' typical-only views (SRAM paths, power and IR
drop) are estimates.

| Target | Limit | Release 1.2 (R21, R22) | Check |
|---|---|---|---|
| Chirp time, tracker latency, dropped chirps | 5,120, 960 cycles, 0 | 4,193, 73 cycles, 0 | bench |
| Line and branch coverage | 90% | 99.7%, 98.9% | coverage |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 26 of 30 / 20 of 20 | mutants |
| Equivalence, frozen outline, pins and clock trees | pass | pass | equiv, frozen |
| Setup func at ss / tt / ff | met | +0.031 / +2.597 / +3.623 ns | slack |
| Setup shift at ss / tt / ff | met | +16.02 / +17.47 / +18.07 ns | slack |
| Hold func at ss / tt / ff | met | +0.402 / +0.164 / +0.052 ns | slack |
| Hold shift at ss / tt / ff | met | +0.431 / +0.181 / +0.077 ns | slack |
| Hold buffers | under 8% of cell area | 0.06% (350 um2) | own hold |
| Insertion delay | 3.5 ns | clk_core 2.926 to 3.402 ns, clk_smp 3.052 to 3.367 ns | own clock_tree |
| Skew | 0.6 ns | clk_core 0.476 ns, clk_smp 0.315 ns, both 0.476 ns | own clock_tree |
| Port-register skew, func | 0.5 ns on clk_core | 0.225 ns clk_core, 0.185 ns clk_smp | clocks |
| Clock-pin slew at tt | 150 ps | 142.6 ps | clocks |
| Static IR drop at tt | 3% per rail | 0.980% VDD, 0.984% VSS (17.7 mV) | ir |
| Slew and capacitance | clean | clean | electrical |
| Routing DRC, antennas, DRC, LVS | clean | clean (density not checked) | routing, antenna, drc, lvs |
| Supplies, macros, placement, gate-level bench, RTL | pass | pass | grid, macros, placement, gatesim, rtl |
| Cells | ceiling 76,000 | 48,285 synthesized, 57,740 placed (581,562 um2) | size, placement |
| Floorplan check, utilization | pass | 51 of 51, pass | own check-floorplan, utilization |
| Scan shift through every chain | pass | 40 of 40 shifts, 6,506 flops | own scan |
| Four-state reset simulation | pass | pass | own fourstate |
| Standard-cell power at tt | - | 43.18 mW (`power_mw` less `macro_power_mw`) | power |
| SRAM macros, fixed part at tt | - | 56.0 mW (the specification's 8 mW each) | power |
| SRAM macros, views' own figure at tt | - | 25.33 mW, estimate (typical views' clock-pin energy, independent of access) | power |
| Total power at tt | - | 124.52 mW (`power_mw`, the sum of the three) | power |

Power is at tt with the testbench workload's activity (R22, equal to R21).
Checks marked own are the project's scripts, the rest sign-off's. Both
releases side by side, the change list and the sign-off history are in
[doc/releases.rst](doc/releases.rst).

## Status

A release counts as signed off only when the installed `signoff` command
reports SIGNOFF PASS for it.

- Release 1.2 is signed off by R21 and again by R22, every own check
  passing, the hand-off views built and read back.
- Release 1.1 (commit `de6d0cc`) is signed off by R18, again by R20 and R22.
- Release 1.3 (in work) is a power recovery ECO on release 1.2's routed
  database. It is not signed off yet, and its figures will follow.
- The causes of the trunk-rule faults (R19) and of the three trunk-rule nets
  routed again (R23) are found.

Open items, detailed with next steps in
[doc/releases.rst](doc/releases.rst) section 5:

- R22 was two calls of make in one clone, not one `make -j2 signoff`.
- Release 1.2 has less margin than 1.1: setup +0.031 ns at ss (SRAM path,
  estimate), clk_core insertion 3.402 ns and skew 0.476 ns, clock-pin slew
  142.6 ps.
- The first repair round took three nets around the die (R20). The second
  round's fix rests on a router rule read from trials.
- Patch cells at the smallest sizes lengthen the repair rounds.
- Three trunk-rule tap nets were routed again (R23). The flow does not yet
  hold them before routing.
- Release 1.1's trees keep 0.13 ns insertion and 0.14 ns skew margin at ss.
- The router reads trunk wires at the default width (R19), so those nets are
  held as fixed metal.
- The clock balance takes 26 minutes, and its wire values need refitting
  after a placement change.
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
    make views            # hand-off views in build/handoff, read back
    make pin-table        # tables of doc/integration.rst (also clock-table)
    make -j2 signoff      # both releases: rebuild, sign-off, own checks
    make own-checks       # own checks alone on an existing build
    make place-global     # CI's placement
    make early            # signoff --early on the placed database
    make check-floorplan  # floorplan and scan targets, placed design
    make unit-layout      # unit positions of the routed design
    make fourstate        # four-state reset simulation
    make scan             # scan shift simulation of every chain
