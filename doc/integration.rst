.. ============================================================================
.. integration.rst         Hawkweed-CSU datasheet for chip integration
.. ============================================================================

=====================================
Hawkweed-CSU integration datasheet
=====================================

1 Block
=======

``hawkweed_csu`` is one flat hard block in sky130hd, a strip of 4,999.28 x
1,000.96 um between the ADC block on the south and the DSP subsystem on the
north. It holds seven SRAM macros and 57,953 placed cells and runs at an
80 MHz core clock. Its function and registers are given in the
Hawkweed-CSU functional specification and in the ports and registers
document.

This document describes release 1.5, the hand-off. Its function is that of
release 1.4, which is release 1.2 with four mends around the resets and the
applied correction word (``doc/releases.rst`` section 10.1). Release 1.2
added the peak qualification (specification, section 8.8), with the
registers ``PEAK_MIN`` (0x01A, read-write) and ``WEAK_COUNT`` (0x01B, read
only) and the flag ``STATUS[9]``. At the reset value of ``PEAK_MIN`` every
chirp is qualified and the tracker updates after every chirp as in release
1.1. The ports, clocks and constraints are those of release 1.1.

Release 1.5 keeps the synthesis, floorplan, pins and placement of release
1.4 and gives them the clock structure of release 2.0 (``doc/releases.rst``
section 11). Each clock gate stands above one or two leaf buffers that
drive its registers, where release 1.4 copied each gate into every cluster
of eight registers. The clock trees hold 238 gates, 518 leaf buffers and 67
second-stage buffers, and a diode stands beside each of the 379 loads of
the 77 trunk-rule clock nets. Two repair rounds follow routing. The first
buffers ``scan_out[3]`` with three ``buf_8``, as in release 1.4, and runs
the usual repair. The second makes one second-stage buffer of clk_smp
(``clk_smp_stage_4``) a ``clkbuf_4``, which brings the skew over clk_core
and clk_smp at ss under 0.6 ns, and then repairs hold. ``make lean`` builds
the block up to the first round, and ``make lean-fix`` runs the second.
The pin positions, outline and scan chains are those of release 1.4. R33
rebuilt the placement with release 1.4's flow and did not compare it with
release 1.4's cell by cell.

The figures of this document come from run R33
(``runs/r33_release15.rst``), the sign-off of the final database, which
ended in ``SIGNOFF PASS hawkweed_csu_lean: 30 passed; not applicable:
rebuilt, levels, faults, record``. Setup and hold are met in both modes at
every corner, as given below.

.. table:: Worst slack at sign-off (R33, ns)

   =====  =====  =======  =======  =======
   Mode   Check  ss       tt       ff
   =====  =====  =======  =======  =======
   func   setup  +0.133   +2.706   +3.688
   func   hold   +0.399   +0.160   +0.062
   shift  setup  +16.066  +17.550  +18.143
   shift  hold   +0.464   +0.170   +0.074
   =====  =====  =======  =======  =======

In func the worst setup paths at tt and ff start at SRAM read data, and in
shift the worst hold path at ss ends at an SRAM data input, so those
figures are estimates (section 9). The worst hold paths of func run from
``host_wdata`` into the host bridge at ss and tt and end at the output
``corr_data`` at ff. Hold buffers and delay cells take 240 um2, 0.04% of
the standard-cell area (own hold check of R33).

``make views`` writes the hand-off views below into ``build/handoff``. Each
is made from the final database (``FINAL_RESULTS`` in the ``Makefile``) and
read back once by the tool that consumes it, and the result goes into
``build/handoff/release.rst``. Every view of R33's final database reads
back with PASS. The views of earlier releases are made by the make rules of
earlier commits, as given in ``doc/releases.rst`` section 10.3.

.. table:: Views

   ========================================  ==================================================================
   File                                      Contents
   ========================================  ==================================================================
   ``gds/hawkweed_csu.gds``                  final layout, merged with the SRAM and cell layouts by the flow
   ``lef/hawkweed_csu.lef``                  abstract with size, pins, met5 supply straps, obstructions on li1 to met4
   ``verilog/hawkweed_csu.v``                final netlist without supply pins, taps and fill
   ``verilog/hawkweed_csu.pg.v``             the same with supply pins
   ``spef/hawkweed_csu.CORNER.spef``         sign-off's extraction at ss (max RC), tt and ff (min RC)
   ``lib/hawkweed_csu_MODE_CORNER.lib``      timing model of mode func and shift at ss, tt and ff
   ``sdc/hawkweed_csu_MODE_CORNER.sdc``      stand-alone constraints of mode func and shift at ss, tt and ff
   ========================================  ==================================================================

The corners are ss (1.60 V, 100 C), tt (1.80 V, 25 C) and ff (1.95 V,
-40 C). The SPEF files are copied from the sign-off run, and only when its
report lists the final database among its inputs. Each timing model is
written in an OpenROAD session of its own from the final database, the
corner's SPEF and the mode's constraints. The driving cell is removed from
the clock ports of those constraints, because the model writer counts it into
every arc of that clock. The models hold the block's clock insertion delay
in every arc and as clock tree paths of the clock pins, and carry no derate.
The shift models are delivered because the test controller's connection to
``scan_in`` and ``scan_out`` is timed against clk_scan, which the functional
model does not contain.

The constraints that sign-off reads (``constraints/func.sdc`` and
``constraints/shift.sdc``) place each port delay against the register clock
pin nearest the mean clock arrival, which only the routed database and its
parasitics can resolve. The hand-off constraints are therefore written out
with every value resolved, one file for each mode and corner, because the
clock latency in each port delay differs by corner. Each file is written in
an OpenROAD session of its own (``scripts/views/standalone_sdc.tcl``) from
the final database, the corner's SPEF and the mode's constraints. It keeps
the clocks, uncertainties, case analysis, derates, driving cell, loads, slew
limit and path exceptions of the mode, sources no other file and holds no
Tcl variable. Each port delay in it is a plain number against the clock
edge at the clock port, made up as given below.

.. table:: Port delays in the hand-off constraints

   ===============  ====================================================
   Delay            Value in the file
   ===============  ====================================================
   input, -max      budget + late latency of the reference pin
   input, -min      budget + early latency of the reference pin
   output, -max     budget - late latency of the reference pin
   output, -min     budget - early latency of the reference pin
   ===============  ====================================================

The budgets are those of section 4, and the latencies include the 5%
derate. The header of each file names the reference pin of each clock and
its two latencies at that corner. The files use the library names of the
kit's Liberty files and of the typical SRAM views, hold the clocks as
propagated and set on-chip variation analysis, so they time this netlist
with its SPEF and are not valid for another netlist or corner.

Each file is read back by OpenSTA alone, on ``verilog/hawkweed_csu.v`` and
the SPEF of its corner with the kit's Liberty of that corner and the
typical SRAM views, and with recovery, removal and clock-gating checks on
as in sign-off (``scripts/views/readback_sdc.py``, run by ``make views``).
Its worst setup and hold slack must lie within 5 ps of sign-off's
figures for that mode and corner, and the slack through each data port
within 5 ps of the slack with the released constraints on the final
database. A missing file, a message while the file is read, a failed
session or a missing figure fails the read-back. In the views of R33's
final database the worst setup and hold slack differ from sign-off's by at
most 0.000001 ns, and the slack through a port by at most 0.000004 ns, in
both modes at every corner.

2 Pins
======

Signal pins are on met2 on the north and south edges (0.14 x 0.485 um, the
clock pins 0.14 x 1.0 um) and on met3 on the west edge (0.8 x 0.3 um). Of
the 314 signal pins, 195 are on the north edge, 97 on the south edge and 22
on the west edge. The east edge carries no signal pins. The supply pins are
the met5 straps, which reach the west and east edges.

The pins are listed below by edge. The table is generated from the final
database of run R33 by ``scripts/views/pin_table.tcl`` (``make pin-table``).
Release 1.5 keeps the pins of release 1.4, and its table gives the same
positions as release 1.4's. Release 1.4 was a new run of the flow, so these
positions differ from those of releases 1.1 to 1.3. The edges, layers and
shapes are the same, and the three clock pins, which the floorplan script
places by name, keep their positions. Positions are pin centres along the
edge, given as x from the west end on the north and south edges and as y
from the south end on the west and east edges. Every bit of a bus lies
between the two positions given, and the LEF gives each one.

.. include:: integration_pins.rst

3 Clocks
========

clk_core (80 MHz), clk_smp (20 MHz) and clk_host (50 MHz) enter at the
middle of the north edge, 10 um apart. clk_smp and clk_core come from one
PLL with rising edges aligned at the pins, and every path between them is
timed. clk_host is asynchronous. clk_scan (25 MHz) enters on the west edge
and replaces all three in shift mode through the clock muxes ``u_core_mux``,
``u_smp_mux`` and ``u_host_mux``.

The neighbours' clock trees are matched to the block's insertion delay,
which the specification limits to 3.5 ns at ss on clk_core and clk_smp. The
insertion delay at every register clock pin in sign-off's timing of R33 is
given below, midway between the early and the late arrival, so without the
5% derate. The table is generated from sign-off's timing reports by
``scripts/views/clock_table.py`` (``make clock-table``).

.. include:: integration_clocks.rst

At ss the mean of clk_core is 2.92 ns and its latest register 3.15 ns,
within the neighbours' 3.5 ns, and clk_smp reaches 3.21 ns. With the late
arrival and the 5% derate, the own clock-tree check of R33 gives 2.832 to
3.306 ns on clk_core and 2.993 to 3.374 ns on clk_smp at ss, a skew of
0.543 ns over the sinks of both domains.

The port budgets of section 4 count from the mean, so the neighbours'
registers must be clocked at the block's mean arrival given above. The
clock trees of release 1.5 are new, so trees matched to release 1.4 must be
matched again to these means. At ss every port register lies within
0.197 ns of the mean on clk_core, 0.186 ns on clk_smp and 0.044 ns on
clk_host (sign-off's clocks check of R33).

4 Port budgets
==============

The budgets below are those of ``constraints/func.sdc`` and
``constraints/shift.sdc`` with which sign-off timed R33. Input delays are
the time after the clock edge at which the input is valid (max) and until
which it holds (min). Output delays are the time that the receiver needs
before the next edge (max) and the negative of its hold time (min). Every
delay counts from the mean clock arrival at the block's registers, which
the hand-off constraints include in each delay (section 1). Every
input is driven by ``sky130_fd_sc_hd__buf_4`` and every output drives 20 fF.
The input pins load their driver with 4.4 to 191.9 fF on ``adc_data`` and
at most 146.4 fF (``scan_mode``) on every other input (func model at ss,
R33, table below).

.. table:: Port budgets in mode func (ns)

   ========================================================  ========  =========  =========  ==========  ==========
   Ports                                                     Clock     Input max  Input min  Output max  Output min
   ========================================================  ========  =========  =========  ==========  ==========
   ``adc_data``, ``adc_valid``                               clk_smp   20.0       1.5        none        none
   ``chirp_start``, ``chirp_index``                          clk_smp   22.0       0.0        none        none
   ``corr_data``, ``corr_valid``                             clk_core  none       none       5.6         -0.3
   ``host_req``, ``host_we``, ``host_addr``, ``host_wdata``  clk_host  9.0        0.0        none        none
   ``host_ack``, ``host_rdata``                              clk_host  none       none       8.0         0.0
   ``scan_in``, ``scan_out``                                 clk_core  4.0        0.0        4.0         0.0
   ========================================================  ========  =========  =========  ==========  ==========

In mode func ``scan_mode`` and ``scan_en`` are held at 0, so the scan pins
carry no functional data and keep only a loose budget. The reset pins are
asynchronous. Each is bounded to 10 ns into its synchronizer
(``set_max_delay -ignore_clock_latency``) and has no hold check. The paths
between clk_host and clk_core are bounded the same way.

In mode shift ``scan_mode`` and ``scan_en`` are held at 1, and every input
and output is timed against clk_scan with a budget of 10 ns (max) and 0 ns
(min).

The timing models turn these paths into arcs at the block's pins. Their
data-input arcs include the delay of the ``buf_4`` that the constraints
place at every input. Against a func model at ss written from the same
constraints without the driving cell (``make driver-table``, on R33's
database and views), it adds 0.032 to 0.844 ns to the setup arcs and
takes the same from the hold arcs, the most on the ``adc_data`` bits with
the largest load. Chip timing that counts its own driver at these pins
counts this delay twice. The clock ports carry no driver in either model,
and their insertion arcs agree to the 0.00001 ns to which the models print
them.

.. include:: integration_drivers.rst

The other modes and corners were not compared this way. The script stops
with FAIL, and was seen to, on constraints without the driving-cell line,
on a model that lacks one input pin and on a model with one value that
does not read as a number. The reset pins get a setup
arc from the model writer, and chip timing should bound them as
asynchronous inputs, as above.

5 Power
=======

The block has one supply, VDD and VSS at the corner's voltage. Its supply
pins are 72 met5 straps along the whole length of the die, alternating VDD
and VSS, 1.6 um wide at a pitch of 27.2 um per net. They are listed below.

.. table:: Supply straps

   ======  ======  ==============================  ====================
   Net     Straps  Centres (y, um)                 Fed by the chip grid
   ======  ======  ==============================  ====================
   VDD     36      38.08 to 990.08, every 27.2     west and east edges
   VSS     36      24.48 to 976.48, every 27.2     west and east edges
   ======  ======  ==============================  ====================

Inside the block the straps connect to met4 straps across the strip (1.6 um
every 27.14 um), the met1 rails and the met4 rings of the SRAM macros. The
chip grid must join every strap at both the west and the east edge, because
the IR analysis of the block fed them there and nowhere else.

The static drop of release 1.5 at ss (1.60 V) with the workload's activity
is 1.141% on VDD (18.3 mV) and 1.144% on VSS (18.3 mV), worst at ``sb2``
(``u_buffer.u_sb2.sram``), with the strap ends as ideal sources (sign-off's
ir check of R33). It rests on the SRAMs' power and is an estimate. The drop
at tt was not measured on release 1.5.

The block's power is given below in parts, from sign-off's power check with
the testbench workload's activity at tt (row ``power_tt`` of R33) and at ss
(the sign-off run of R33, on whose power the drop rests). The SRAMs have no
characterized power, so the totals are estimates. Release 1.4's standard
cells drew 44.63 mW at tt (R31).

.. table:: Power of release 1.5 (R33)

   ===============================  =========  =========  ====================================================
   Part                             tt         ss         What it is
   ===============================  =========  =========  ====================================================
   standard cells, clock network    11.68 mW   9.53 mW    sign-off's ``clock_power_mw``
   standard cells, registers        13.40 mW   10.52 mW   sign-off's ``sequential_power_mw``
   standard cells, combinational    14.49 mW   11.85 mW   sign-off's ``combinational_power_mw``
   standard cells                   39.573 mW  31.90 mW   sign-off's ``power_mw`` less its ``macro_power_mw``
   SRAM macros, fixed part          56.0 mW    56.0 mW    the specification's 8 mW for each of the seven
   SRAM macros, views' own figure   25.33 mW   25.34 mW   clock-pin energy of the typical views, which does
                                                          not depend on the access (estimate)
   total                            120.91 mW  113.23 mW  sign-off's ``power_mw``, standard cells and SRAMs
   ===============================  =========  =========  ====================================================

The drop in the chip grid up to the strap ends adds to the block's own, so
the two together must stay within the specification's 3% at ss, which is
48 mV at 1.60 V. The block's own 18.3 mV leaves the chip grid at most
29.7 mV at the strap ends. The SRAMs' fixed 8 mW each is counted at 1.60 V
too, so their current is about 12% higher than at 1.80 V.

6 Layers and keep-outs
======================

Signals route on met1 to met4 and the clock trees on met3 and met4. Met5
carries only the supply straps. The use of each layer over the block is
given below.

.. table:: Layers over the block

   ======  ===================================================  ==========================================
   Layer   Inside the block                                     In the LEF abstract
   ======  ===================================================  ==========================================
   li1     cell wiring                                          obstruction over the whole block
   met1    cell rails and signals                               obstruction over the whole block
   met2    signals, north and south pins                        obstruction over the whole block, pins
   met3    signals, clock trunks, west pins                     obstruction over the whole block, pins
   met4    signals, clock trunks, straps, SRAM rings            obstruction over the whole block
   met5    supply straps only                                   VDD and VSS pins
   ======  ===================================================  ==========================================

Chip wiring must not cross the block on met1 to met4. Over the block, met5
holds the straps with 12 um gaps between them, and no chip wiring there was
part of the block's analysis. The chip's routing must reach the signal pins
on the north, south and west edges and the strap ends on the west and east
edges. Inside the block, each macro has a halo of 10 um free of cells, and
the core lies 10.12 um (west and east) and 10.88 um (north and south)
inside the die.

7 Resets
========

Each clock domain has its own active-low reset pin on the west edge:
``rst_core_n``, ``rst_smp_n`` and ``rst_host_n``. Each pin is only the data
input of a two-stage synchronizer in its domain, and registers are cleared
synchronously. The domain's clock must therefore run while its reset is low.
Every reset pulse must last at least 400 ns, which is 8 clk_smp, 32 clk_core
and 20 clk_host cycles and covers the synchronizer, the clearing cycle and
the transfer of the reset state into the other domains.

The resets may be asserted and released in any order, alone or together.
The effect of each alone is given in section 2.3 of the specification.
``rst_core_n`` must also return the DSP's applied correction to zero,
because the block takes the last word as zero after reset. No port accepts
a transfer while the logic behind it is in reset. A host access started in
the first clk_host cycle after a reset ends completes normally. In shift
mode the synchronizer outputs are held inactive, so a reset pin held low
does not disturb the chains.

8 Scan
======

Every register is a ``sky130_fd_sc_hd__sdfxtp`` scan flop on one of eight
chains, stitched by location after placement (``flow/scan_stitch.tcl``).
Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The modes are set as
below.

.. table:: Test pins

   =============  ====================================================================
   Pin            Use
   =============  ====================================================================
   ``scan_mode``  1 in test, where the clock muxes select clk_scan and the reset
                  synchronizer outputs are held inactive
   ``scan_en``    1 in shift, where every scan flop takes its scan input and every
                  clock gate (``sky130_fd_sc_hd__sdlclkp``) is open
   ``clk_scan``   shift clock, 40 ns, on the west edge
   =============  ====================================================================

The chains of R33 are listed below (own scan check, ``doc/verification.rst``
section 5). They were stitched in the placement of release 1.4, which
release 1.5 keeps, and their lengths are those of release 1.4.

.. table:: Scan chains (R33)

   =======  =====  ==============  =========================================
   Chain    Flops  Lockup latches  Clocks
   =======  =====  ==============  =========================================
   0 to 5   826    0               clk_core, in slices of the strip from west to east
   6        825    0               clk_core, the east end of the strip
   7        826    2               clk_host, then clk_smp, then the clk_core flops
                                   nearest the front end
   =======  =====  ==============  =========================================

Each hop between clock domains in chain 7 passes a
``sky130_fd_sc_hd__dlxtn`` lockup latch, transparent while the launching
clock is low. No chain ends on the first stage of a synchronizer. The scan
shift simulation of R33 passed on all eight chains with no reset pin held
low, with each held low in turn and with all three held low (40 of 40 chain
shifts, 6,607 flops).

Only the shift mode is constrained and signed off, and its hand-off
constraints are ``sdc/hawkweed_csu_shift_CORNER.sdc`` (section 1). Capture
with ``scan_mode`` at 1 and ``scan_en`` at 0 was not timed, and no scan DEF is
delivered, so the chain order must be taken from the netlist. The SRAM
macros are on no chain and have no bypass, so their inputs are not observed
and their outputs not controlled in test.

9 SRAM views
============

The kit gives the SRAM macros a Liberty view at the typical corner only
(1.8 V, 25 C). That view is used at every corner with a derate of 10%, so
every figure through an SRAM (read data to its capture register, address
and data setup and hold at the macro) is an estimate, in sign-off and in
the timing models. The SRAM power is not characterized, so sign-off adds the
specification's 8 mW per macro to each typical view's own figure in the power
and IR figures (section 5). The flow reads copies of the
views in which the 0.04 ns slew limit on ``addr`` and ``wmask`` is removed
and every input pin has an antenna gate area.

10 Known weaknesses
===================

The weaknesses known at R33 are listed below.

- The smallest timing margins are setup at ss in func, on a ``u_tracker``
  path, and hold at ff in both modes, at the output ``corr_data[82]`` in
  func and at a scan input of the ``u_buffer.u_sb3`` read register in shift
  (section 1).
- The clock trees keep 0.126 ns of the 3.5 ns insertion limit and 0.057 ns
  of the 0.6 ns skew limit at ss (section 3). The skew rests on the one
  change of the second repair round (``clk_smp_stage_4`` made a
  ``clkbuf_4``), which names a cell of the first round's database and was
  chosen from a listing of its sink arrivals that is not committed.
- Slew at ss reaches 1.279 ns against the 1.5 ns limit, on ``addr1[5]`` of
  ``u_table``.
- Release 1.5's standard cells miss the power goal of 38.87 mW at tt
  (section 5). The miss is listed in ``signoff/pending``, and
  the next steps are in ``doc/releases.rst`` section 11.4.
- Detailed routing of the first repair round left three met1 spacing
  markers at the trunk-rule nets ``clk_core_tap_3_n_0_clk``, at (1,952.93,
  597.03) um, and ``clk_core_tap_5_n_4_clk``, at (3,732.98, 765.65) um, and
  the second round kept them. Sign-off's routing check counts 0 violations
  and its DRC deck passes. The markers were not analysed further.
- R33 ran placement and both repair rounds at 11 threads and routing at
  12, where make's default is 8, and a rebuild at another thread count may
  not repeat this layout.
- The RTL builds at ``LANES = 5``, but its peak search does not end there,
  so only 3 and 4 lanes work.
- The tracker's start time (tau) and beat slope (sigma) enter the
  innovations only as one combination, so only their sum converges.
- The host bridge's busy guard cannot be observed at the specified clocks.
- Four mutants that change no output survive, proved masked outside shift
  mode by ``make formal``.
- The block's size (section 1) is above the first estimate of 38,000
  placed cells.
- The timing models carry no derate and count the input driver, the
  hand-off constraints hold this layout's clock latencies and were read back
  by OpenSTA only, capture is not timed and no scan DEF is delivered
  (sections 1, 4 and 8).
