# Hawkweed-CSU

Hawkweed-CSU is the chirp synchronizer of a bistatic FMCW radar node. It
captures each dechirped chirp of a partner node from four receive channels,
measures 12 frequency bins around the beat frequency that it predicts, finds
the peak with its interpolated frequency and mid-chirp phase, and updates a
three-state Kalman tracker of slope, start time and carrier offset. After
every chirp it sends a 96-bit correction word to the DSP subsystem. The block
is one flat level in sky130hd at an 80 MHz core clock with seven SRAM macros
and three lanes (`LANES = 3`).

![Placed layout](runs/r05_placed.png)

The picture is the placed design of run R05: the seven macros in one row, the
lanes (red, orange, yellow) and the peak and tracker units in the north
band, the front end (green) in the south band.

## Targets and results

Figures come from commit `b28f842` and the runs named in the table (records
in `runs/`). Run R05 was made on commit `237afdc`, whose RTL, constraints and
flow inputs are those of `b28f842`; the bench, coverage and mutant figures are
from `signoff run` on the same RTL. Placed timing is at ss (1.60 V, 100 C) with placement parasitics,
ideal clocks, 5% derates, 10% on the SRAMs and the specified uncertainty;
the SRAM figures rest on typical-only models and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Chirp processing time | 5,120 cycles | 4,193 cycles | bench (`signoff run --only bench`) |
| Tracker latency | 960 cycles | 73 cycles | bench |
| Dropped chirps at 5,120-cycle interval | 0 | 0 | bench |
| Placed cells | about 38,000 (ceiling 76,000) | 49,552 (48,143 synthesized, LANES = 3) | R05 |
| Utilization at the floorplan | 46% | 46.00% (48.44% placed) | R05 |
| Die | 5:1 strip | 4,999.28 x 1,000.96 um (5.004 mm2), 4.994:1 | R05 |
| clk_core setup, placed, ss | WNS within -0.625 ns | +0.269 ns, TNS 0 | R05 |
| clk_smp setup, placed, ss | met | +5.84 ns | R05 |
| clk_host setup, placed, ss | met | +6.33 ns | R05 |
| Line and branch coverage | 90% | 99.7% lines, 98.9% branches | signoff coverage |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | 26 of 30 / 19 of 20 | signoff mutants |
| Hold at ss, tt, ff; hold buffers under 8% | met | not run on a routed design; stock tree: +0.161 ns ss, +0.050 ns ff | R06 |
| Insertion delay 3.5 ns, skew 0.6 ns (clk_core, ss) | met | stock tree: 5.99 ns, 1.86 ns (missed) | R06 |
| Static IR drop | 3% per rail | not run | - |
| DRC, LVS, antennas | clean | not run | - |

## Status

Closed: the specification and the documents in `doc/`, the bit-exact
reference model and its cases, the full RTL of every unit with unit tests,
the self-checking testbench (all nine runs pass), mutants and coverage
(`signoff run --only lock,design,bench,mutants,coverage`), the four-state
reset simulation, the constraints of both modes (`signoff run --early` on the
placed database passes lock, constrained, exceptions, sdc and taps), and the
flow through placement on the designed floorplan, where every clock meets
setup at ss and the floorplan check passes (50 of 50).

Open:
- The design is not signed off. Routing, GDS and the whole `signoff run` in
  both modes have not been made, and `make signoff` does not exist yet. The
  stock clock tree (R06) misses the insertion and skew limits, as review
  finding R1 predicted; the balanced trunk is not written yet.
- Mutants pass their bars, but the four survivors of the current draw change
  no port in any input sequence that the top level can apply (idle reads of
  a sample-buffer macro, a lane clock gate held open, a lane oscillator that
  would advance in a gap that the center never leaves).
- The scan shift simulation through every chain has not been written.
- Start time and slope enter the frequency innovation only as one
  combination (`-A tau / 2^16 + 511.5 sigma`) and never the phase innovation,
  so the tracker cannot tell them apart; only their combination converges.
- No bench run catches the removal of the host bridge's busy guard, because
  the 400 ns minimum host reset outlasts every cut access.
- At 3 lanes, the smallest accepted count, the design places 49,552 cells
  against the planned 38,000 (within the 76,000 ceiling); the growth from
  synthesis to placement was 3% (runs/r01 and r05).
- The read-data capture register of `sb3` port 1 sits 11 repeaters away from
  its pin in R05, against the plan's 50 um; that path still has 1.45 ns.
- RTL freeze has not been declared.

## Tools

The project needs the installed `signoff` command (the sign-off; only
SIGNOFF PASS signs the design off), OpenROAD-flow-scripts in `$FLOW_HOME`
with the sky130hd platform and `$PDK_ROOT/sky130A` with its SRAM macros,
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 with
NumPy, and pytest (installed by `.ci/run` when it is missing).

## Use

The test command, which CI runs on a clean checkout:

    bash .ci/run

It runs the model tests, checks the generated cases against their
generator, runs `signoff run signoff/hawkweed_csu.toml --only
lock,design,bench,mutants`, the flow through placement, `signoff run --early`
on the placed database and the floorplan check, and ends with a line
`ci: N passed, M failed`. On this machine it takes about 35 minutes, most of
it synthesis and placement at 8 threads.

Flow stages write to `build/flow` (`WORK=` moves it) and restart from the
first stage whose inputs changed, judged by a hash of their contents:

    make synth | floorplan | place | cts | route | gds
    make early              # signoff --early on the placed database
    make check-floorplan    # floorplan and scan targets on the placed design
    make fourstate          # four-state reset simulation in Icarus

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, ports and registers, unit boundaries, floorplan, model, verification, design review |
| `rtl/` | one SystemVerilog module per file; `csu_lane_rom.sv` is generated by `scripts/gen_lane_rom.py` |
| `model/` | bit-exact reference model, stimulus and case generator, model tests |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | generated vectors; `tests/unit/` unit testbenches and runners |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS configuration and hook scripts |
| `signoff/` | sign-off configuration, locked limits, pending rows |
| `runs/` | run table, run records and layout pictures |
| `scripts/` | floorplan check, layout picture, lane ROM generator |
