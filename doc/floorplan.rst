.. ============================================================================
.. floorplan.rst           Hawkweed-CSU floorplan, pins and power grid
.. ============================================================================

=====================================
Hawkweed-CSU floorplan
=====================================

1 Outline
=========

The block is a 5:1 strip between the ADC block on the south and the DSP
subsystem on the north. Its core is sized for a utilization of 46%, counted as
the standard-cell area of the synthesized netlist plus the area of the seven
SRAM macros. The die adds a margin of at least 10 um on each side. The flow
derives the outline from the synthesized netlist (``flow/outline.tcl``) until
the outline is frozen at RTL freeze, after which it is given as ``DIE_AREA``
and ``CORE_AREA`` in ``flow/config.mk``.

The derivation for the netlist of run R05 (``runs/``) is given below.

.. list-table:: Outline derivation
   :header-rows: 1

   * - Quantity
     - Rule
     - Value
   * - Standard cells
     - synthesized netlist (``1_synth.odb``)
     - 438,573 um2
   * - Macros
     - 5 x 683.10 x 416.54 um + 2 x 479.78 x 397.50 um
     - 1,804,117 um2
   * - Core area
     - (cells + macros) / 0.46
     - 4,875,414 um2
   * - Margins
     - 10 um rounded up to whole sites (0.46 um) and rows (2.72 um)
     - 10.12 um west and east, 10.88 um south and north
   * - Die height
     - (5 H - 2 x 10.12) (H - 2 x 10.88) = core area
     - 1,001.0 um
   * - Core height
     - whole rows of 2.72 um
     - 360 rows, 979.20 um
   * - Core width
     - core area / core height, whole sites
     - 10,824 sites, 4,979.04 um
   * - Die
     - core + margins
     - 4,999.28 x 1,000.96 um (4.994:1)

The floorplan check (``scripts/check_floorplan.tcl``) holds the utilization to
46% within 0.5 points and the die aspect to 5:1 within 1%.

The outline was frozen with the RTL at the values below. The flow derives the
same outline from the frozen netlist, and the utilization check of
``make signoff`` fails a final die that differs from it.

.. table:: Frozen outline

   =========  ================================  ==============
   Item       Size                              Area
   =========  ================================  ==============
   Die        4,999.28 x 1,000.96 um            5,004,079 um2
   Core       4,979.04 x 979.20 um (360 rows)   4,875,476 um2
   =========  ================================  ==============

2 Macro row
===========

The seven macros stand in one row in the order ``sb0 sb1 table sb2 sb3 hist_i
hist_q`` from west to east. The 512x32 macros are placed R0, so that port 0
faces the ADC side on the south and port 1 faces the processing side on the
north. The 256x32 history macros are placed MX, which turns their port 0 to
the north. Each 512x32 macro has port-0 control on its west face and port-1
address and select on its east face, so a channel lies on both sides of every
one of them. The seven channels share the width that the macros leave, and
``hist_q`` closes the row at the east core edge.

The row is sized as follows.

.. list-table:: Row dimensions
   :header-rows: 1

   * - Quantity
     - Rule
     - Value
   * - Macro width
     - 5 x 683.10 + 2 x 479.78 um
     - 4,375.06 um
   * - Channel
     - (core width - macro width) / 7, whole sites, at least 40 um
     - 86.02 um
   * - Halo
     - rows removed around each macro
     - 10 um
   * - South band
     - core edge to the 512x32 macros, holds the ADC side
     - 152.68 um
   * - Macro top edge
     - 6.9 um grid + 0.5 um
     - 580.10 um (512x32), 559.40 um (256x32)
   * - North band
     - 512x32 top edge to the core edge
     - 409.98 um

The macro top edges lie 0.5 um above a multiple of 6.9 um, the height of a
gcell row of global routing. The macros' obstruction ends 0.62 um inside their
top edge, so it stays below the row while the read data pins reach into it. At
0.8 um above the grid the obstruction took the vertical capacity of the row
along every top edge and global routing overflowed (runs R07 and R09). The south band
is set to 150 um and then moved up by that rule. The channels carry soft
placement blockages over the height of the row, so that global placement
leaves them to the signals that cross between the bands, while repair buffers
may still be placed there.

Read data of every macro changes after the falling clock edge, so its capture
register has half a cycle. Each capture register and the gates of its hold
mux are assigned to a region 40 um deep in front of the macro face that
carries the data, starting at the halo (``capture_ROLE_FACE`` in the
database). The regions are found from the macro output pins, so they follow
the orientation of each macro.

3 Bands and units
=================

The macro row splits the core into a south band on the ADC side and a north
band on the DSP side. The sample buffers join the two, because samples are
written into their port 0 from the south and read from their port 1 on the
north. The channels are named C0 (west of ``sb0``) to C6 (between
``hist_i`` and ``hist_q``).

The arrangement below is the one that placement reached in run R14, measured
on its routed database by ``scripts/unit_layout.tcl``. Synthesis is flat apart
from the lanes, so a unit is known by the instances that carry its name
(registers, clock gates and the lanes' logic), 23,591 of the 52,549 cells.
The table gives the middle 80% of each unit's cells along the strip and the
share that stands in the south band.

.. table:: Unit placement in R14

   =================  =====  =============  =====  ====================================
   Unit               Cells  x (um)         South  Position
   =================  =====  =============  =====  ====================================
   ``u_frontend``       564  1,331 - 2,284  79%    under ``sb1`` and the table
   ``u_writer``         466  1,893 - 2,956  14%    write data south, bank records north
   ``u_center``         743  1,090 - 2,006  0%     above ``sb1`` and the table
   ``u_tracker``        655  1,799 - 2,631  0%     above the table
   ``u_regs``           324  2,196 - 2,662  0%     above C3 and ``sb2``
   ``u_host_bridge``    163  2,465 - 2,721  0%     under the clock and host pins
   ``u_sequencer``      412  2,459 - 2,928  0%     above ``sb2``
   ``lane[0]``        6,256  2,962 - 3,695  0%     above ``sb2`` and ``sb3``
   ``lane[1]``        6,225  3,148 - 4,041  0%     above ``sb3`` and ``hist_i``
   ``lane[2]``        6,347  3,444 - 4,474  0%     above ``sb3`` to C6
   ``u_peak``           609  2,809 - 3,963  82%    under ``sb2`` to ``hist_i``
   =================  =====  =============  =====  ====================================

In every cycle the center stage reads one sample word from one of the four
buffers and the NCO word from port 1 of the table, and in every second cycle
a window word from port 0 of the table through C2. It stands above ``sb1``
and the west half of the table. The tracker stands east of it above the table, between the center
stage, which takes its frequency and slope, and the sequencer. The register
file, the host bridge and the sequencer gather under the clock and host pins
at the middle of the north edge. The three lanes hold 60% of the named cells
and fill the north band east of the sequencer, from ``sb2`` to C6, next to
the history into which they write their bins. Their input is the mixed sample,
which runs from the center stage's output register to a register in each
lane through buffers only, so it has a whole cycle for up to 2.7 mm.

The lanes leave no room in the north band above the history, so the peak
search stands in the south band under ``sb2`` to ``hist_i``. It reads port 0
of the history, which faces north, through C4 and C5. The front end keeps its
sample path in the south band under ``sb1`` and the table, next to the ADC
pins, while its chirp capture (index, stamp and strobe) stands north of C3
under the chirp pins. The sample writer likewise writes data from the south
band, and its bank records, the chirp indices, stamps and applied
corrections, stand in the north band next to the sequencer that reads them.

The lengths of the long paths in R14 are listed below. Manhattan distances run
from the launching register to each register that it feeds. The routed
length is that of the register's output net and its buffer tree, with every
load of those nets (scan included).

.. table:: Long paths in R14

   =====================================  ====  ==================  ================
   Path                                   Bits  Manhattan mean/max  Routed mean/max
   =====================================  ====  ==================  ================
   ``sb0`` capture to center select         32  331 / 601 um        342 / 660 um
   ``sb1`` capture to center select         32  55 / 265 um         51 / 1,018 um
   ``sb2`` capture to center select         32  493 / 830 um        502 / 940 um
   ``sb3`` capture to center select         32  481 / 644 um        472 / 744 um
   Center output to the three lanes         32  1,534 / 2,745 um    1,520 / 2,888 um
   ``hist_i`` capture to the peak search    32  425 / 981 um        239 / 1,097 um
   ``hist_q`` capture to the peak search    32  533 / 922 um        241 / 527 um
   History capture to the host bridge       64  1,632 / 2,200 um    -
   Correction registers to the pins         97  1,253 / 1,497 um    1,400 / 1,855 um
   =====================================  ====  ==================  ================

The routed length of the mixed sample covers all three lanes, whose mean
distances are 1,225 um (``lane[0]``), 1,487 um (``lane[1]``) and 1,892 um
(``lane[2]``). That of the history read covers the peak search and the host
bridge. The correction word
is driven by the sequencer's output registers, which stand above ``sb2``
(x 2,732 to 2,963 um for the middle 80%). In R14 its pins stood above
``hist_i``, 1.25 mm from them on average, so ``flow/pins.tcl`` now places the
pins above the registers (section 4).

In R14, 292 routed nets cross the macro row. Their channels and main groups
are listed below.

.. table:: Band crossings in R14

   =======  ====  ================================================================
   Channel  Nets  Main groups
   =======  ====  ================================================================
   C0          3  ``scan_in``, ``scan_en``
   C1          8  clock trees, ``scan_en``
   C2         73  table load and port 0 (``tbl_wdata``, ``addr0``, read data), write
                  address of the buffers, ``buf_addr``, clock trees
   table       2  table load data, over the macro
   C3         77  table read data and load data, write address, ``buf_addr``, NCO
                  phase, front-end configuration and status
   C4         41  peak results (CORDIC angle, magnitudes) to the north
   C5         89  history read logic and the peak search's absolute values
   C6          0
   =======  ====  ================================================================

Port 1 of the 512x32 macro spans three faces: ``addr1[0:1]`` and ``clk1`` on
the north edge, ``addr1[2:6]`` low and ``csb1`` high on the east face, and
``addr1[7:8]`` on the south edge near the east corner. Each read address
therefore runs down the channel east of its macro and along the south halo.
The floorplan check confirms that every connected macro pin faces a channel, a
band or the die margin and no other macro or supply strap.

4 Pins
======

Pins are placed by interface (``flow/pins.tcl``). The three functional clocks
enter at the middle of the north edge, 10 um apart. The other groups are
constrained to regions of their edge and spread by the pin placer.

.. list-table:: Pin regions
   :header-rows: 1

   * - Group
     - Edge
     - Region
   * - ``clk_smp``, ``clk_core``, ``clk_host``
     - north
     - middle of the edge, 10 um apart
   * - ``adc_data``, ``adc_valid``
     - south
     - under the table, where the front end stands
   * - ``chirp_start``, ``chirp_index``
     - north
     - above channel C3, which carries them to the front end
   * - ``host_*``
     - north
     - 20 um to 220 um east of the middle, next to the register file
   * - ``corr_data``, ``corr_valid``
     - north
     - 230 um east of the middle to the east end of ``sb2``, above the
       sequencer's output registers
   * - ``rst_*``, ``clk_scan``, ``scan_*``
     - west
     - whole edge

The east edge has no pins. Signal pins are on met2 (north and south) and met3
(west). The floorplan check holds every pin to its edge and the ADC, chirp and
correction pins to their regions.

5 Power grid
============

The grid has met1 rails along the rows, met4 straps across the strip (1.6 um
every 27.14 um) and met5 straps along it (1.6 um every 27.2 um) over the full
length of the die. The met5 straps are the block's supply pins and are joined
to the chip grid at the west and east edges only, which is where the IR-drop
analysis feeds them. The SRAM supplies ``vccd1`` and ``vssd1`` come up on met4
rings at the macro edges, which the met5 straps cross over the whole macro
height. The core straps stop at the macro halo, so that no met4 strap runs in
front of a macro pin.

6 Routing layers
================

Signals route on met1 to met4 and clocks on met3 and met4. Met5 carries power
only. Global routing reduces the track capacity of met1 by 45%, of met2 by 35%
and of met3 and met4 by 10% (``flow/global_route.tcl``).

Met1 and met3 are the only horizontal signal layers, and the north band
carries up to 744 nets across one vertical cut on about 560 met3 tracks and
the met1 tracks that pin access leaves free. This horizontal crowding, not
the cell area, slows detailed routing (runs/r11). Cells are therefore
padded by two sites on each side in global placement and by one in detailed
placement (``flow/place.mk``), which lowers the densest 100 um bins from 40
to 59% to 20 to 39%. With that padding the router reaches zero violations
at its ninth iteration (runs/r14). Derating met1 by 70% in global routing
overflowed even with the padding.

7 Clock trees
=============

The three functional clocks enter at mid-north and pass their clock muxes
(``u_core_mux``, ``u_smp_mux``, ``u_host_mux``), which select clk_scan in
shift mode. ``flow/clock_tree.tcl`` builds every tree below the muxes, and
the tree builder of the flow does not run. clk_core, clk_smp and clk_host
get the same structure. clk_host is asynchronous in functional mode, but in
shift mode clk_scan drives all three trees, so equal trees keep their
registers close in time there.

7.1 Structure
-------------

Each tree has four parts, listed below from the mux down.

.. table:: Clock tree structure

   ==================  ===================================================
   Part                Structure
   ==================  ===================================================
   Trunk               a star of ``clkinv_16`` branches from a root beside
                       the mux to eight taps along the middle of the north
                       band, one for each eighth of the core width, with a
                       repeater at least every 1,200 um
   First stage         ``clkbuf_16`` cells beside the tap, one for each
                       group of leaves, driving to the group across its
                       band
   Second stage        ``clkbuf_16``, at most 8 leaf drivers each, at the
                       centre of its leaves
   Leaf drivers        a ``clkbuf_4`` for each cluster of at most 8 free
                       registers within 60 um, a copy of the clock gate
                       (``sdlclkp_4``) for each such cluster of gated
                       registers, and a ``clkbuf_4`` of its own for each
                       SRAM clock pin and lockup latch
   ==================  ===================================================

The leaves of a tap are split into the north and the south band before the
first stage, so every branch below a tap serves one band. The trunk,
tap and first-stage nets are routed on met3 and met4 at twice the width
and spacing. A tap whose path holds an odd count of inverters is a
``clkbuf_16``.

Balancing is timed, because the taps near the root arrive about 0.5 ns
before the far ones and the regions differ in load. ``flow/clock_balance.tcl``
brings every leaf driver to the latest one at ss, once on placement
parasitics and once on global-routing parasitics, ahead of the setup and
hold repair of each stage. It works from the tap down: a node whose whole
subtree is more than 0.15 ns early gets ``clkbuf_2`` pads ahead of it, then
smaller sizes while no leaf passes the target by more than 0.01 ns. On
global-routing parasitics it changes sizes only. After detailed routing no
clock cell changes (``flow/eco.tcl``).

The balance reads the clock wires with a capacitance of their own. The
platform's per-layer values are fitted to signal nets, and R17's extraction
of its clock nets at ss, fitted to their routed length by
``scripts/clock_wire_caps.py``, gave the values below. The balance uses the
length-weighted mean of both kinds of clock net on met3 and met4 (0.156 and
0.192 fF/um, ``flow/cts.mk``), and the platform's values return when it
ends.

.. table:: Clock wire capacitance, R17 extraction at ss (fF/um)

   ======================  =====  =====  =====  =====
   Nets                    met1   met2   met3   met4
   ======================  =====  =====  =====  =====
   Platform estimate       0.172  0.136  0.215  0.148
   Trunk rule (94 nets)    0.126  0.191  0.149  0.172
   Other clock nets        0.149  0.219  0.165  0.223
   ======================  =====  =====  =====  =====

The trunks run east and west on met3, so with the platform's values the far
taps were estimated up to 0.2 ns late, the balance brought every other leaf
to them, and after routing the leaves of taps 0, 1 and 7 came out 0.2 to 0.3
ns early (R17: global-routing estimate against sign-off's SPEF, per tap).

clk_scan enters on the west edge and reaches the three muxes through a chain
of ``clkbuf_16`` cells at most 1,200 um apart. It is no clock of the flow's
constraints, so placement does not buffer it (``flow/resize.tcl``).

7.2 Insertion budget
--------------------

The insertion budget at ss is sized from the densest region: 0.5 ns for the
input and clock mux and at most 2.8 ns from the mux to every sink, about
3.3 ns in all at placement parasitics against the 3.5 ns limit. It is
given below against the clock stage of run R18, read with the platform's
wire values (``scripts/signoff/clock_tree.tcl`` on placement parasitics).
The trunk figure ends at the output of the last trunk repeater, so the tap
stage is counted below it.

.. table:: Insertion budget at ss, clock stage of R18 (estimate)

   ==============================  ======  ==================  ==================
   Stage                           Budget  clk_core            clk_smp
   ==============================  ======  ==================  ==================
   Input and clock mux             0.5 ns  0.48 ns             0.55 ns
   Trunk                           --      0.64 to 1.20 ns     0.39 to 0.79 ns
   Tap, local tree and leaf        --      1.37 to 2.09 ns     1.75 to 2.28 ns
   Mux to sink                     2.8 ns  2.42 to 2.77 ns     2.45 to 2.69 ns
   Insertion (limit 3.5 ns)        3.3 ns  2.90 to 3.25 ns     3.00 to 3.24 ns
   Skew (limit 0.6 ns)             --      0.35 ns             0.24 ns
   ==============================  ======  ==================  ==================

Over the sinks of both domains the skew is 0.35 ns at the clock stage. The
figures after global and detailed routing are given in section 7.3.

7.3 Routed trees
----------------

The routed trees of run R18, measured by ``scripts/signoff/clock_tree.tcl``
with sign-off's extracted ss parasitics, are given below against the clock
stage. The ECO round changes no clock cell, so the figures hold for the
final database.

.. table:: Insertion and skew at ss, R18

   ==============================  ==================  ==================  ======
   Figure                          Clock stage         Routed              Limit
   ==============================  ==================  ==================  ======
   clk_core insertion              2.90 to 3.25 ns     2.91 to 3.37 ns     3.5 ns
   clk_core skew                   0.35 ns             0.46 ns             0.6 ns
   clk_smp insertion               3.00 to 3.24 ns     3.04 to 3.35 ns     3.5 ns
   clk_smp skew                    0.24 ns             0.31 ns             0.6 ns
   Skew over both domains          0.35 ns             0.46 ns             0.6 ns
   clk_core tap to leaf            1.37 to 2.09 ns     1.40 to 2.28 ns     --
   ==============================  ==================  ==================  ======

The latest sinks lie 4% later on the routed design than at the clock stage.
The earliest routed sinks hang on ``clkbuf_2`` leaves of two registers,
which the balance on global-routing parasitics cannot slow further, since
it changes sizes only. R17, balanced with the platform's wire values,
reached 3.53 ns and a skew of 0.65 ns on the same placement
(``runs/r17_release.rst``, ``runs/r18_release.rst``).

7.4 Release 1.5
---------------

Release 1.5, the hand-off, keeps the trunks, taps, trunk rule and clk_scan
feed above and replaces what stands below each tap
(``flow/release2/clock_tree.tcl`` with the settings of
``flow/release2/cts.mk``). Its parts are listed below.

.. table:: Clock tree structure below the tap, release 1.5

   ==================  ===================================================
   Part                Structure
   ==================  ===================================================
   First stage         one level of ``clkbuf_16`` cells beside the tap,
                       for each group of loads in each band
   Clock gate          a copy of the gate (``sdlclkp_4``) for each group
                       of one or two leaves within 30 fF and 80 um
   Second stage        ``clkbuf_16``, at most 8 leaves of free registers
                       within 250 um
   Leaf drivers        ``clkbuf_8`` up to 45 fF and ``clkbuf_16`` above,
                       for clusters of at most 30 registers, 100 fF and
                       150 um
   ==================  ===================================================

Run R33 built 238 gates, 518 leaves and 67 second stages, against 994 gate
copies below two stages of buffers in the structure of section 7.1. The
balance (``flow/release2/clock_balance.tcl``) changes sizes before adding
pads and keeps every leaf at ``clkbuf_4`` or larger within 0.17 ns of
output slew at ss. A ``diode_2`` stands beside each load of a trunk-rule
net. On sign-off's extraction the final database of R33 reaches 2.832 to
3.306 ns on clk_core and 2.993 to 3.374 ns on clk_smp at ss, 0.543 ns over
both domains.
