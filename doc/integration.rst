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
north. It holds seven SRAM macros and 58,106 placed cells (release 1.3, R25)
and runs at an 80 MHz core clock. Its function and registers are given in the
Hawkweed-CSU functional specification and in the ports and registers
document.

Release 1.2 adds the peak qualification (specification, section 8.8): the
registers ``PEAK_MIN`` (0x01A, read-write) and ``WEAK_COUNT`` (0x01B, read
only) and the flag ``STATUS[9]``. No port, pin, clock or constraint changes,
and at the reset value of ``PEAK_MIN`` the block behaves as release 1.1.
The change is an ECO on release 1.1's final database, so every cell of
release 1.1 keeps its place (284 cells added, 13 resized, 6 antenna diodes
moved, none removed; R21).

Release 1.3 recovers standard-cell power with the same function, outline,
pins, clock trees, registers and scan chains as release 1.2 (1,926 cells
resized in place and 366 antenna diodes added, none moved or removed; R25),
and ``make views`` builds its views by default.

This document describes release 1.3. Its figures come from run R25
(``runs/r25_power.rst``) on the final database of the power stage, except
where a section names another run: R21 and R22 (release 1.2) or R18 (release
1.1). Setup and hold are met in both modes at every corner, and the
clock trees meet their insertion and skew limits at ss. Release 1.3's slack
against release 1.2's is given in ``doc/releases.rst`` section 4. The views
of release 1.2 are those of its final database and sign-off run, and those
of release 1.1 are R18's (``FINAL_RESULTS`` and ``VIEWS_SIGNOFF`` in the
``Makefile`` select them).

``make views`` writes the hand-off views below into ``build/handoff``. Each
is made from the final database (``FINAL_RESULTS`` in the ``Makefile``) and
read back once by the tool that consumes it, and the result goes into
``build/handoff/release.rst``.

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
session or a missing figure fails the read-back. On release 1.2 the two
differ by at most 0.000001 ns in both modes at every corner (R24), and on
release 1.3 by at most 0.000004 ns (R25).

2 Pins
======

Signal pins are on met2 on the north and south edges (0.14 x 0.485 um, the
clock pins 0.14 x 1.0 um) and on met3 on the west edge (0.8 x 0.3 um). The
east edge carries no signal pins. The supply pins are the met5 straps, which
reach the west and east edges.

The pins are listed below by edge. The table is generated from the final
database of run R25 by ``scripts/views/pin_table.tcl`` (``make pin-table``).
The pins are those of release 1.1, which no later release changed.
Positions are pin centres along the edge, given as x from the west end on
the north and south edges and as y from the south end on the west and east
edges. Every bit of a bus lies between the two positions given, and the LEF
gives each one.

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
insertion delay at every register clock pin in sign-off's timing of R25 is
given below, midway between the early and the late arrival, so without the
5% derate. The table is generated from sign-off's timing reports by
``scripts/views/clock_table.py`` (``make clock-table``).

.. include:: integration_clocks.rst

At ss the mean of clk_core is 3.00 ns and its latest register 3.24 ns,
within the neighbours' 3.5 ns, and clk_smp reaches 3.25 ns (R25; release
1.2, R21: 3.00, 3.24 and 3.24 ns; release 1.1, R18: 2.99, 3.21 and 3.24
ns). The clock trees are those of release 1.2; their figures moved by up
to 0.01 ns with the resized cells beside them. With the late arrival and
the 5% derate, the own clock-tree check of R25 gives 2.925 to 3.401 ns on
clk_core and 3.041 to 3.372 ns on clk_smp at ss (R21: 2.926 to 3.402 and
3.052 to 3.367 ns; R18: 2.907 to 3.367 and 3.04 to 3.35 ns). The port budgets of section 4 count from the mean, so the neighbours'
registers must be clocked at the block's mean arrival given above.

4 Port budgets
==============

The budgets below are those of ``constraints/func.sdc`` and
``constraints/shift.sdc`` with which sign-off timed R18, R21 and R25. Input delays are
the time after the clock edge at which the input is valid (max) and until
which it holds (min). Output delays are the time that the receiver needs
before the next edge (max) and the negative of its hold time (min). Every
delay counts from the mean clock arrival at the block's registers, which
the hand-off constraints include in each delay (section 1). Every
input is driven by ``sky130_fd_sc_hd__buf_4`` and every output drives 20 fF.
The input pins load their driver with 4.7 to 92.4 fF on ``adc_data`` and at
most 65.9 fF on every other input (func model at ss, R25; table below).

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
constraints without the driving cell (``make driver-table``, on R25's
database and views), it adds 0.029 to 0.447 ns to the setup arcs and
takes the same from the hold arcs, the most on the ``adc_data`` bits with
the largest load. Chip timing that counts its own driver at these pins
counts this delay twice. The clock ports carry no driver in either model,
and their insertion arcs are equal in both.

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

The static drop of release 1.3 (R25) at tt with the workload's activity is
0.976% on VDD and 0.980% on VSS (17.6 mV), worst at ``sb2``, with the strap
ends as ideal sources. The power behind it is given below in three parts,
from sign-off's power check at tt with the testbench workload's activity,
for release 1.3 (R25) and release 1.2 (R22, equal to R21). The SRAMs have no
characterized power, so the total is an estimate. Release 1.1 draws
124.4 mW in all (R18).

.. table:: Power at tt

   ==============================  =========  =========  ====================================================
   Part                            1.3 (R25)  1.2 (R22)  What it is
   ==============================  =========  =========  ====================================================
   standard cells                  42.61 mW   43.18 mW   sign-off's ``power_mw`` less its ``macro_power_mw``
   SRAM macros, fixed part         56.0 mW    56.0 mW    the specification's 8 mW for each of the seven
   SRAM macros, views' own figure  25.34 mW   25.33 mW   clock-pin energy of the typical views, which does
                                                         not depend on the access (estimate)
   total                           123.95 mW  124.52 mW  sign-off's ``power_mw``, the sum of the three
   ==============================  =========  =========  ====================================================

The drop in the chip grid up to the strap ends adds to the block's own, so the
two together must stay within the 3% of the specification, which applies at
ss: 48 mV at 1.60 V. Release 1.3's own drop has been judged at tt only. On
release 1.4's final database (R30, sign-off's ir check with the workload's
activity at ss) the block's own drop is 18.7 mV on VDD and 18.8 mV on VSS
(1.17% of 1.60 V), which leaves the chip grid at most 29 mV at the strap
ends at 1.60 V. Release 1.4 is not signed off (release history, section
10). The SRAMs' fixed 8 mW each
is counted at 1.60 V too, so their current is about 12% higher than at
1.80 V.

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
``rst_core_n`` must also return the DSP's applied correction to zero, because
the block takes the last word as zero after reset. No port accepts a transfer
while the logic behind it is in reset. A host
access started in the first clk_host cycle after a reset ends completes
normally. In shift mode the synchronizer outputs are held inactive, so a
reset pin held low does not disturb the chains.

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

The chains of R25 are listed below (own scan check, ``doc/verification.rst``
section 5). They are release 1.2's, in which 33 new registers joined chains
2 and 3; release 1.3 changed no register and no chain.

.. table:: Scan chains (R25, as R21)

   =======  =====  ==============  =========================================
   Chain    Flops  Lockup latches  Clocks
   =======  =====  ==============  =========================================
   0, 1     809    0               clk_core, in slices of the strip from west to east
   2        825    0               clk_core, with 16 new registers of ``u_regs``
   3        826    0               clk_core, with 17 new registers of ``u_sequencer``
   4 to 6   809    0               clk_core
   7        810    2               clk_host, then clk_smp, then the clk_core flops
                                   nearest the front end
   =======  =====  ==============  =========================================

Each hop between clock domains in chain 7 passes a
``sky130_fd_sc_hd__dlxtn`` lockup latch, transparent while the launching
clock is low. No chain ends on the first stage of a synchronizer. The scan
shift simulation of R25 passed on all eight chains with each reset pin held
low in turn (40 of 40 chain shifts, 6,506 flops), as did R21's.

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

The weaknesses known at R25 are listed below.

- The clock trees keep 0.10 ns of the 3.5 ns insertion limit and 0.12 ns
  of the 0.6 ns skew limit at ss (clk_core 3.401 ns, skew 0.476 ns; release
  1.2: 3.402 and 0.476 ns; release 1.1: 3.367 and 0.460 ns). The earliest sinks hang on two-register leaves
  that the balance on global-routing parasitics cannot slow further.
- Clock-pin slew at tt is 141.8 ps against the 150 ps limit (release 1.2:
  142.6 ps; release 1.1: 122 ps), on ``u_regs.peak_min[13]``, a new
  register of release 1.2.
- Setup at ss in func keeps 0.125 ns (release 1.2: 0.031 ns; release 1.1:
  0.115 ns).
- Release 1.3's standard cells draw 42.61 mW against the goal of 38.87 mW
  (``doc/releases.rst`` section 4.4).
- The tracker's start time (tau) and beat slope (sigma) enter the
  innovations only as one combination, so only their sum converges.
- The host bridge's busy guard cannot be observed at the specified clocks.
- Four mutants that change no output survive, proved masked outside shift
  mode by ``make formal``.
- The planned size of about 48,100 synthesized cells is above the first
  estimate of 38,000 placed cells.
- The timing models carry no derate and count the input driver, the
  hand-off constraints hold this layout's clock latencies and were read back
  by OpenSTA only, capture is not timed and no scan DEF is delivered
  (sections 1, 4 and 8).
