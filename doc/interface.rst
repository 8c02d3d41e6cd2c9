.. ============================================================================
.. interface.rst           Hawkweed-CSU ports and registers
.. ============================================================================

=====================================
Hawkweed-CSU ports and registers
=====================================

1 Ports
=======

The ports of ``hawkweed_csu`` are listed below. Budgets count from the mean
clock arrival at the block's registers. Every input is driven by
``sky130_fd_sc_hd__buf_4`` and every output drives 20 fF.

.. table:: Ports

   ====================  =====  ======  ========  ==========  =====================================================
   Port                  Dir    Width   Edge      Clock       Timing and use
   ====================  =====  ======  ========  ==========  =====================================================
   clk_core              in     1       north     -           80 MHz core clock
   clk_smp               in     1       north     -           20 MHz sample clock, rising edges aligned with clk_core
   clk_host              in     1       north     -           50 MHz register port clock, asynchronous
   adc_data              in     96      south     clk_smp     channel c: I at 24c+11..24c, Q at 24c+23..24c+12; max 20 ns, min 1.5 ns
   adc_valid             in     1       south     clk_smp     sample valid; max 20 ns, min 1.5 ns
   chirp_start           in     1       north     clk_smp     one-cycle chirp strobe; max 22 ns, min 0 ns
   chirp_index           in     16      north     clk_smp     index of the chirp, valid with the strobe
   corr_data             out    96      north     clk_core    {nu, sigma, tau-target}; max 5.6 ns, min -0.3 ns
   corr_valid            out    1       north     clk_core    one-cycle pulse with each new word
   host_req              in     1       north     clk_host    request, held until host_ack; max 9 ns, min 0 ns
   host_we               in     1       north     clk_host    1 for a write, held with host_req
   host_addr             in     11      north     clk_host    word address, held with host_req
   host_wdata            in     32      north     clk_host    write data, held with host_req
   host_ack              out    1       north     clk_host    one-cycle acknowledge; max 8 ns, min 0 ns
   host_rdata            out    32      north     clk_host    read data, valid with host_ack
   rst_core_n            in     1       west      async       clk_core domain reset, active low
   rst_smp_n             in     1       west      async       clk_smp domain reset, active low
   rst_host_n            in     1       west      async       clk_host domain reset, active low
   clk_scan              in     1       west      -           25 MHz scan shift clock
   scan_mode             in     1       west      static      1 in shift mode
   scan_en               in     1       west      clk_scan    1 in shift mode
   scan_in               in     8       west      clk_scan    chain inputs; 10 ns in shift mode
   scan_out              out    8       west      clk_scan    chain outputs; 10 ns in shift mode
   ====================  =====  ======  ========  ==========  =====================================================

2 Register port
===============

2.1 Protocol
------------

The host raises ``host_req`` with ``host_we``, ``host_addr`` and
``host_wdata`` and holds all four until ``host_ack`` is 1 for one clk_host
cycle. For a read, ``host_rdata`` is valid in that cycle and holds until the
next acknowledge. The host must then hold ``host_req`` low for at least one
cycle before the next request. ``host_rdata`` has no reset and changes only
with ``host_ack``, also when ``rst_host_n`` arrives in the cycle in which it
would load. The bridge accepts a request only while neither clk_host nor
clk_core is in reset and the previous handshake has fully returned to idle,
which it does 3 clk_host cycles after ``host_ack`` rises, so the first edge
that can take the next request is the fourth after the edge that raises
``host_ack``.

The longest time from the clk_host edge at which the bridge takes
``host_req`` to the edge that raises ``host_ack`` is given below. The
figures assume a clk_host period of 20 ns and hold for any phase of clk_host
against clk_core. A history read waits for at most the 4 x LANES bin reads
of a peak search, because a read that waits through the last pass dump of a
chirp is served in the two cycles between that dump and the first bin read.
The figures are those of the RTL at LANES = 3 and 4 (``make access``, run
R32). At LANES = 5 the RTL's peak search does not end, because its bin index
has four bits, so no figure is given for it. The delay that the constraints
allow on the two crossings (at most 10 ns each) can lengthen an access by up
to two clk_host cycles.

.. table:: Access time

   ===========================================  ===================================================  ================================================
   Access                                       Wait in clk_core                                     Longest
   ===========================================  ===================================================  ================================================
   register read or write, table write          none                                                 6 clk_host cycles
   table read, history read                     none                                                 7 clk_host cycles
   history read behind a peak search            4 x LANES cycles (12 at LANES = 3, 16 at LANES = 4)  14 clk_host cycles at LANES = 3, 17 at LANES = 4
   ===========================================  ===================================================  ================================================

2.2 Register map
----------------

Word addresses and fields are given below. Reset values are zero unless
stated. Reads of unlisted addresses return zero, and writes to them and to
read-only registers are ignored. Reads have no side effects.

.. table:: Registers

   =======  ===============  ====  ============================================================================
   Address  Name             Type  Fields
   =======  ===============  ====  ============================================================================
   0x000    CTRL             RW    [0] enable, [1] loop (apply the correction in the tracker)
   0x001    STATUS           RO    [0] busy (a chirp is processed), [1] front end in reset, [2] bank 0 full, [3] bank 1 full, [7:4] slot of the last chirp, [8] a previous chirp is held, [9] the last chirp processed was weak (added in release 1.2)
   0x002    ERROR            W1C   [0] table access while running, [1] state write while running
   0x003    FE_CONFIG        RW    [3:0] dc_shift (reset 8), [11:4] rotate (channel c at 2c+5..2c+4)
   0x004    CHIRP_RATE       RW    A, 32 bits
   0x005    GAIN_TF          RW    G_tf, 32 bits
   0x006    GAIN_TP          RW    G_tp
   0x007    GAIN_SF          RW    G_sf
   0x008    GAIN_SP          RW    G_sp
   0x009    GAIN_NF          RW    G_nf
   0x00A    GAIN_NP          RW    G_np
   0x00B    TAU_TARGET       RW    start-time offset that the correction word leaves in place, 32 bits
   0x00C    STATE_TAU        RW    tau; writes only while stopped
   0x00D    STATE_SIGMA      RW    sigma; writes only while stopped
   0x00E    STATE_NU         RW    nu; writes only while stopped
   0x010    CHIRP_COUNT      RO    chirps processed, 32 bits
   0x011    DROP_COUNT       RO    strobes dropped with no free bank, 16 bits
   0x012    ABORT_COUNT      RO    chirps aborted while filling, 16 bits
   0x013    LAST_INDEX       RO    [15:0] chirp_index of the last chirp processed
   0x014    PEAK             RO    [4:0] peak bin k_p, [31:16] fraction d
   0x015    PHASE            RO    [15:0] z_p
   0x016    INTERVAL         RO    N of the last update, 32 bits
   0x017    CYCLES           RO    [15:0] chirp cycles, [31:16] tracker cycles, of the last chirp
   0x018    CYCLES_MAX       RO    [15:0] chirp cycles, [31:16] tracker cycles, largest since reset
   0x019    LANES            RO    [2:0] lane count
   0x01A    PEAK_MIN         RW    [15:0] peak threshold, in units of 1,024 of the magnitude a (added in release 1.2)
   0x01B    WEAK_COUNT       RO    chirps processed as weak, 16 bits (added in release 1.2)
   0x200    TABLE            RW    words 0 to 511 of the table macro, only while stopped
   0x400    HIST_I           RO    words 0 to 255 of hist_i
   0x500    HIST_Q           RO    words 0 to 255 of hist_q
   =======  ===============  ====  ============================================================================

``PEAK`` and ``PHASE`` change when the peak search ends, one clk_core cycle
before ``STATUS[9]`` and ``WEAK_COUNT``, and ``LAST_INDEX`` and ``STATUS[7:4]``
change with ``CHIRP_COUNT``, in the cycle of ``corr_valid``.

The engine is stopped when ``CTRL.enable`` is 0 and ``STATUS.busy`` is 0.
Setting ``CTRL.enable`` from 0 to 1 clears the previous chirp (``STATUS[8]``).
Write data bits beyond a field are ignored and read as zero.

2.3 Peak qualification (added in release 1.2)
---------------------------------------------

A chirp is weak when the magnitude ``a`` of its peak bin is below
``PEAK_MIN * 1024`` (section 8.8 of the specification). A weak chirp leaves
the tracker states ``STATE_TAU``, ``STATE_SIGMA``, ``STATE_NU`` and
``INTERVAL`` unchanged, and its correction word repeats those states.
``PEAK``, ``PHASE``, the history, ``LAST_INDEX``, ``CHIRP_COUNT``,
``CYCLES`` and ``CYCLES_MAX`` are written as for any chirp. At the reset
value ``PEAK_MIN = 0`` no chirp is weak.

``STATUS[8]`` is cleared for two causes: ``CTRL.enable`` set from 0 to 1,
and a weak chirp. A qualified chirp sets it again once its update ends.

``STATUS[9]`` and ``WEAK_COUNT`` change together, once per chirp, when the
peak search ends. They reset to 0, are not changed by ``CTRL.enable``, and
change in the cycle in which the tracker update starts, ahead of
``CHIRP_COUNT``, ``STATUS[8]`` and ``corr_valid``. A read that falls between
can therefore see the new ``WEAK_COUNT`` with the old ``CHIRP_COUNT``.

3 Shared resources
==================

Where two requests can meet on one address or resource, the outcome is as
given below.

.. list-table:: Collisions
   :header-rows: 1

   * - Requests
     - Outcome
   * - bin write and host read, history port 0
     - the write goes first; the host read waits and returns the new value when it reads the same word
   * - bin write and peak read, history port 0
     - the write goes first; the peak read waits
   * - peak read and host read, history port 0
     - the peak read goes first; the host read waits at most 4 x LANES clk_core cycles (section 2.1)
   * - host access to the table while running
     - not performed; a read returns zero, and ERROR[0] is set
   * - host write to a tracker state while running
     - not performed; ERROR[1] is set
   * - host write to CTRL during a chirp
     - takes effect at once; clearing enable lets the chirp in processing finish
   * - host write setting CTRL.enable during a chirp's update
     - the order is free; the chirp uses its previous chirp or e_p = 0, and STATUS[8] is 1 once its update ends if the chirp is qualified and the write reached CTRL at least three clk_core cycles before corr_valid rises, and 0 otherwise
   * - FE_CONFIG write while samples arrive
     - reaches the front end before host_ack rises; a sample then in the front end may see the old or the new value of each field, as may a sample there when rst_core_n returns the fields to their reset values
   * - host write to PEAK_MIN during a chirp (added in release 1.2)
     - used from the next comparison on, at the end of a peak search; a write that lands in the cycle of the comparison may give that chirp the old or the new threshold
   * - host access during a reset
     - not accepted while either side is in reset; a request already in clk_core completes with its own address and data (section 2.3 of the specification)
   * - chirp strobe with no free bank
     - dropped, DROP_COUNT + 1
   * - chirp strobe during an open chirp
     - the open chirp is aborted, ABORT_COUNT + 1, and the new chirp fills the same bank
   * - rst_smp_n during an open chirp
     - the chirp is aborted, ABORT_COUNT + 1

Counters stop at their largest value.
