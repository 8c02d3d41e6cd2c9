.. ============================================================================
.. units.rst               Hawkweed-CSU unit boundaries
.. ============================================================================

=====================================
Hawkweed-CSU unit boundaries
=====================================

1 Conventions
=============

Every unit is one SystemVerilog module in ``rtl/NAME.sv``. Registers use
``always_ff @(posedge clk)`` with a synchronous, active-low reset ``rst_n``
that comes from the domain's ``csu_reset_sync``. Bus registers of crossings
and pure data pipelines have no reset. A unit that is behind a clock gate
gets the gated clock on its ``clk`` port and must not depend on cycles in
which its gate is closed.

Pulses are one cycle long. Signed values are declared ``logic signed``.

2 SRAM wrappers
===============

``csu_sram_512x32`` and ``csu_sram_256x32`` hold one macro each and a
capture register for each read port. An address presented with its enable
in cycle ``t`` is taken by the macro at the end of cycle ``t``. The macro's
data changes after the following falling edge and is captured at the end of
cycle ``t + 1``, so the wrapper's ``rdata`` is valid in cycle ``t + 2`` and
holds until the next capture. The capture register loads only two cycles
after an enabled read.

.. table:: csu_sram_512x32 ports

   ==========  =====  =====  ============================================
   Port        Dir    Width  Use
   ==========  =====  =====  ============================================
   clk         in     1      clk_core, ungated
   en0         in     1      port 0 access
   we0         in     1      port 0 write (with en0)
   addr0       in     9      port 0 word
   wdata0      in     32     port 0 write data
   rdata0      out    32     port 0 captured read data
   en1         in     1      port 1 read
   addr1       in     9      port 1 word
   rdata1      out    32     port 1 captured read data
   ==========  =====  =====  ============================================

``csu_sram_256x32`` has port 0 alone, with an 8-bit address, and ties port 1
off (``csb1`` high, ``clk1`` low, ``addr1`` zero).

3 Datapath units
================

3.1 csu_center
--------------

The center stage streams one pass at a time. It drives the port-1 reads of
the sample buffer and both table ports, and sends the mixed samples to the
lanes.

.. table:: csu_center ports

   ================  =====  =====  ===========================================================
   Port              Dir    Width  Use
   ================  =====  =====  ===========================================================
   clk, rst_n        in     1      gated clk_core, reset
   pass_start        in     1      pulse: stream a pass of bank ``pass_bank``
   pass_bank         in     1      bank of the pass
   nco_phase0        in     36     phi0, stable while the chirp is processed
   nco_freq0         in     36     f0
   nco_slope         in     36     g
   pass_reading      out    1      1 from pass_start until the last buffer read is issued
   buf_en            out    1      sample buffer port 1 read
   buf_bank          out    1      bank
   buf_addr          out    10     sample n
   buf_rdata         in     128    captured port 1 data of sb3..sb0 (sb0 in bits 31..0)
   tbl_nco_en        out    1      table port 1 read
   tbl_nco_addr      out    8      quarter-wave word i
   tbl_nco_rdata     in     32     captured table port 1 data
   tbl_win_en        out    1      table port 0 read
   tbl_win_addr      out    8      window word h (table word 256 + h)
   tbl_win_rdata     in     32     captured table port 0 data
   out_valid         out    1      mixed sample valid
   out_first         out    1      sample 0 of a pass
   out_last          out    1      sample 1,023 of a pass
   out_i, out_q      out    16     x_i, x_q
   ================  =====  =====  ===========================================================

``pass_start`` can come again in the cycle after ``pass_reading`` falls.

3.2 csu_lane
------------

.. table:: csu_lane ports

   ================  =====  =====  ===========================================================
   Port              Dir    Width  Use
   ================  =====  =====  ===========================================================
   clk, rst_n        in     1      gated clk_core, reset
   bin_offset        in     10     k modulo 1,024, sampled with in_first
   in_valid          in     1      mixed sample valid (the broadcast register of the center)
   in_first          in     1      sample 0
   in_last           in     1      sample 1,023
   in_i, in_q        in     16     mixed sample
   bin_valid         out    1      pulse when the bin of sample 1,023 is complete
   bin_i, bin_q      out    32     acc[35:4], held until the next bin_valid
   ================  =====  =====  ===========================================================

The lane registers its inputs again before any arithmetic, so the copy is
local to the lane.

3.3 csu_peak
------------

.. table:: csu_peak ports

   ================  =====  =====  ===========================================================
   Port              Dir    Width  Use
   ================  =====  =====  ===========================================================
   clk, rst_n        in     1      gated clk_core, reset
   start             in     1      pulse: search the chirp in ``slot``
   slot              in     4      history slot
   bin_count         in     5      B, the number of bins (4 x LANES)
   peak_min          in     16     PEAK_MIN (added in release 1.2)
   rd_req            out    1      history read request, held until rd_grant
   rd_addr           out    8      history word (16 slot + b)
   rd_grant          in     1      the request is taken in this cycle
   rd_valid          in     1      pulse: rd_i and rd_q hold the word (in order of grants)
   rd_i, rd_q        in     32     history data
   done              out    1      pulse: results valid and held
   peak_bin          out    5      k_p
   peak_frac         out    16     d
   peak_phase        out    16     z_p
   below_min         out    1      largest magnitude below PEAK_MIN x 1,024, valid with done (added in release 1.2)
   ================  =====  =====  ===========================================================

The peak unit reads the B words of the slot and then the peak word once
more for its phase, so a search makes B + 1 requests.

3.4 csu_tracker
---------------

.. table:: csu_tracker ports

   ================  =====  =====  ===========================================================
   Port              Dir    Width  Use
   ================  =====  =====  ===========================================================
   clk, rst_n        in     1      gated clk_core, reset
   lanes             in     3      LANES (for 2 LANES in e_f)
   chirp_rate        in     32     A
   gain_tf .. np     in     32     six gains
   state_we          in     3      host write of tau, sigma, nu (bits 0, 1, 2), only while stopped
   state_wdata       in     32     write data
   clear_prev        in     1      pulse: forget the previous chirp
   weak_chirp        in     1      the chirp being updated is weak, stable from upd_start (added in release 1.2)
   prep_start        in     1      pulse: prepare the NCO from the states and ``applied``
   applied           in     96     {nu_a, sigma_a, tau_a} of the chirp to process
   prep_done         out    1      pulse: nco outputs valid and held
   nco_phase0        out    36     phi0
   nco_freq0         out    36     f0
   nco_slope         out    36     g
   upd_start         in     1      pulse: update with the measurement below
   peak_bin          in     5      k_p
   peak_frac         in     16     d
   peak_phase        in     16     z_p
   stamp             in     32     ts of the chirp
   upd_done          out    1      pulse: states updated, word valid
   tau, sigma, nu    out    32     states
   have_prev         out    1      a previous chirp is held
   interval          out    32     N of the last update
   ================  =====  =====  ===========================================================

The top level registers ``{nu, sigma, tau}`` into ``corr_data`` on
``upd_done`` and raises ``corr_valid`` for one cycle. The sequencer writes
``weak_chirp`` and ``weak_count`` on the free-running clk_core at the
clock edge that ends the ``peak_done`` cycle, the edge that also raises
``upd_start`` (added in release 1.2). ``applied`` stays stable
from ``prep_start`` until ``upd_done``.

4 Control units
===============

4.1 Front end to sample writer
------------------------------

``csu_frontend`` (clk_smp) drives the following registers, each held for
one clk_smp cycle, into ``csu_sample_writer`` (clk_core).

.. table:: Front end outputs

   ================  =====  ===========================================================
   Signal            Width  Use
   ================  =====  ===========================================================
   smp_toggle        1      changes with every clk_smp cycle
   smp_valid         1      the sample below is valid
   smp_word          32     {Q, I}
   smp_strobe        1      the chirp starts with this sample or the next valid one
   smp_index         16     chirp_index of the strobe
   smp_stamp         32     time stamp of the strobe
   ================  =====  ===========================================================

The writer samples them in the clk_core cycle after it sees ``smp_toggle``
change, so each is sampled once, between its changes.

5 Size
======

The full function at ``LANES = 3`` takes about 48,100 synthesized standard
cells and the seven macros, and about 57,000 placed cells once taps, repair
buffers and diodes are added. This is the planned size. The first estimate of
38,000 placed cells cannot be met at the smallest accepted lane count: the
flow's synthesis gives 48,136 cells (run R13, carried into R14), placement of
R05 gave 49,552 cells without taps, and the routed design of R14 holds 56,865
cells. The design is neither padded nor cut to reach the first estimate.

The synthesized cells of each unit are given below. Registers include the
reset and state synchronizers, and the area is that of the standard cells
alone, without the macros of the last column. Each lane holds four 16x16
multipliers, its quarter-wave table in logic and two 36-bit accumulators, so
the three lanes take 39% of the cells. A fourth lane would add about 6,300
cells.

.. table:: Synthesized cells per unit (LANES = 3)

   ========================  =========  ======  ======  =========  =========  ======
   Unit                      Instances  Cells   Share   Registers  Area um2   Macros
   ========================  =========  ======  ======  =========  =========  ======
   front end                 1          5,402   11.0%   564        43,582     0
   sample writer             1          1,873   3.8%    466        17,633     0
   sample buffer             1          289     0.6%    132        4,898      4
   table                     1          143     0.3%    66         2,431      1
   center stage              1          6,387   13.0%   743        62,481     0
   lanes                     3          19,076  38.8%   2,247      174,323    0
   history                   1          456     0.9%    82         4,302      2
   peak                      1          4,920   10.0%   609        42,128     0
   tracker                   1          6,329   12.9%   655        57,011     0
   sequencer                 1          1,790   3.6%    412        17,862     0
   registers                 1          2,122   4.3%    324        17,317     0
   host bridge               1          345     0.7%    163        5,309      0
   clock and reset wrappers  16         25      0.1%    12         462        0
   top level                 1          26      0.1%    0          203        0
   total                                49,183  100.0%  6,475      449,942    7
   ========================  =========  ======  ======  =========  =========  ======

The table comes from ``python3 scripts/unit_cells.py`` (output in
``build/unit_cells/unit_cells.txt``), run on the frozen RTL. The script runs
the flow's synthesis (``make synth``) twice in work folders of its own: once
as configured, and once with every unit of the top level kept as a hierarchy
of its own (``scripts/unit_keep.tcl``), so that ``stat`` counts each unit
apart. The first run reproduces the flow's 48,136 cells, 6,475 registers and
438,573 um2. Keeping the units prevents some optimization across their
boundaries, so their total is 1,047 cells (2.2%) above the flow's, with the
same registers. The lanes show the same spread in both runs (6,183 to 6,524
cells each with the units kept, 6,272 to 6,331 in the flow).
