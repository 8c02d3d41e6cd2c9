.. ============================================================================
.. specification.rst       Hawkweed-CSU functional specification
.. ============================================================================

=====================================
Hawkweed-CSU chirp synchronizer
=====================================

1 Description
=============

Hawkweed-CSU locks the chirp timing of one radar node to a partner node. The
RF front end dechirps the partner's chirps against the node's own chirps, so
the direct path appears as a beat tone. The block captures each chirp from
four receive channels, mixes it down to the beat frequency that it predicts,
measures 16 frequency bins around that prediction, finds the peak with its
phase, and updates a three-state tracker of chirp slope, start time and
carrier offset. After every chirp it returns a 96-bit correction word to the
DSP subsystem.

The block is one flat level, ``hawkweed_csu``, in sky130hd at an 80 MHz core
clock, with seven SRAM macros. The lane count ``LANES`` is a parameter of the
top level (3, 4 or 5). The number of bins per chirp is ``B = 4 * LANES``.

1.1 Notation
------------

Every value is a two's-complement integer unless it is called unsigned.
``a >>> s`` is an arithmetic shift right, which rounds towards minus
infinity. A result "of W bits" keeps the low W bits of the exact result, so
sums and products wrap and are never saturated unless a clamp is stated.
``sext`` widens a value with its sign. Phases are fractions of a turn: a
W-bit phase ``p`` stands for ``p / 2**W`` turns.

1.2 Processing chain
--------------------

The units are listed below in the order of the data flow.

.. table:: Units

   ====  =====================  ==========  ==========================================================
   Unit  Module                 Clock       Function
   ====  =====================  ==========  ==========================================================
   1     ``csu_frontend``       clk_smp     DC removal and rotation of four channels, sum to one sample, chirp strobe capture
   2     ``csu_sample_writer``  clk_core    sample transfer from clk_smp, bank selection, 1,024 writes per chirp
   3     ``csu_sample_buffer``  clk_core    four 512x32 macros in two banks
   4     ``csu_center``         clk_core    window and second-order NCO from the table macro, mix to the predicted beat
   5     ``csu_lane``           clk_core    fine-offset oscillator, complex multiply, 36-bit accumulators (one per lane)
   6     ``csu_history``        clk_core    two 256x32 macros, 16 chirps of bins, host reads
   7     ``csu_peak``           clk_core    magnitude, peak search, three-point interpolation, CORDIC phase
   8     ``csu_tracker``        clk_core    steady-state Kalman update on one shared multiplier, NCO set-up, correction word
   9     ``csu_sequencer``      clk_core    bank hand-over, passes, lane offsets, peak and tracker start, cycle counters
   10    ``csu_regs``           clk_core    control and status registers, table and history decode
   11    ``csu_host_bridge``    clk_host    request/acknowledge port and its crossing into clk_core
   ====  =====================  ==========  ==========================================================

The wrappers ``csu_sram_512x32``, ``csu_sram_256x32``, ``csu_clock_gate``,
``csu_clock_mux``, ``csu_reset_sync`` and ``csu_sync`` hold every kit cell
and macro that the RTL names.

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The four clocks are listed below.

.. table:: Clocks

   ==========  ========  ===========================================================
   Clock       Period    Relation
   ==========  ========  ===========================================================
   clk_core    12.5 ns   main clock
   clk_smp     50 ns     from the same PLL as clk_core, 1:4, rising edges aligned
   clk_host    20 ns     asynchronous to both
   clk_scan    40 ns     scan shift only, replaces the three clocks above
   ==========  ========  ===========================================================

Every path between clk_smp and clk_core is timed. A value that crosses from
clk_smp into clk_core is launched by a clk_smp register and held for a whole
clk_smp cycle. clk_core samples it in the cycle after a toggle flag from
clk_smp changes, so no value is sampled in the cycle in which it changes.

2.2 Modes
---------

In mode ``func`` both ``scan_mode`` and ``scan_en`` are 0. In mode ``shift``
both are 1. A clock mux at each functional clock root then selects clk_scan,
every register shifts on it, the reset synchronizer outputs are held
inactive and every clock gate is open.

2.3 Resets
----------

Each functional domain has an active-low reset pin (``rst_core_n``,
``rst_smp_n``, ``rst_host_n``). The pin is the data input of a two-stage
synchronizer in its own domain, so assertion and release are both
synchronous. Every register that has a reset value is cleared synchronously
while the synchronizer output is low. Clock gates of the domain are forced
open during reset. Registers that hold a bus across a crossing (host address,
write enable and write data, core read data) and the correction data
``corr_data`` have no reset. ``corr_data`` and ``host_rdata`` never change
without ``corr_valid`` or ``host_ack``, also when the reset of their domain
arrives in the cycle in which they would load. They then hold the last word
or read data.

The minimum length of every reset pulse is 400 ns, which is eight clk_smp
cycles, 32 clk_core cycles and 20 clk_host cycles. It covers the two
synchronizer stages and the clearing cycle in the domain's own clock, and the
two-stage transfer of the reset state into each other domain.

The effect of each reset alone is given below. "In reset" covers the
synchronizer latency as well as the pulse itself.

.. table:: Reset of one domain alone

   ============  ================================================================================================
   Reset         Effect
   ============  ================================================================================================
   rst_smp_n     The front end clears its DC estimates, pipeline and strobe. The state reaches clk_core through a two-stage synchronizer. An open chirp is aborted there, its bank is freed and ``ABORT_COUNT`` counts it. No strobe is taken while the front end is in reset, nor one sampled at the last clk_smp edge before the pin falls. The time-stamp counter keeps running and the previous chirp is kept, so the interval of the first chirp after a front-end reset is the true one.
   rst_core_n    Every clk_core register returns to its reset value (banks free, engine stopped, tracker state zero). The state reaches clk_smp and clk_host through two-stage synchronizers. The front end then holds its configuration at the reset values, and the host bridge accepts no new request.
   rst_host_n    The request and acknowledge flags of the bridge clear. A request that has already reached clk_core completes there with its own address and data, and its acknowledge is discarded.
   ============  ================================================================================================

SRAM contents are not reset.

3 Sample front end
==================

The front end runs on clk_smp. Channel ``c`` (0 to 3) of ``adc_data`` holds
I in bits ``24c+11..24c`` and Q in bits ``24c+23..24c+12``. A sample is taken
in every clk_smp cycle in which ``adc_valid`` is 1.

A write to ``FE_CONFIG`` reaches the front end at the first clk_smp edge
after the write in clk_core, before ``host_ack`` rises. A sample then in the
front end may see the old or the new value of each field, as may a sample
there when ``rst_core_n`` returns the fields to their reset values.

3.1 DC removal
--------------

Each of the eight components ``x`` (12 bits) has a 25-bit DC estimate ``D``
with 12 fraction bits. For each valid sample:

.. code-block:: text

   y      = sext(x) - (D >>> 12)                  13 bits
   D_next = D + ((sext(y) << 12) >>> K)           25 bits

``K`` is ``FE_CONFIG.dc_shift`` (0 to 15). ``D`` is zero after reset and
changes only on valid samples.

3.2 Rotation and sum
--------------------

Each channel is rotated by ``r`` quarter turns, where ``r`` is its field of
``FE_CONFIG.rotate``. The rotated pair ``(u, v)`` of ``(y_i, y_q)`` is
``(y_i, y_q)`` for r = 0, ``(-y_q, y_i)`` for r = 1, ``(-y_i, -y_q)`` for r = 2
and ``(y_q, -y_i)`` for r = 3, in 14 bits. The sample is the sum over the four
channels, ``I = sum(u)`` and ``Q = sum(v)``, in 16 bits. The buffer word is
``{Q, I}`` with I in bits 15..0.

3.3 Chirp strobe
----------------

``chirp_start`` is a one-cycle strobe on clk_smp, with ``chirp_index`` valid
in the same cycle. The chirp is the run of 1,024 valid samples that starts
with the sample presented in the strobe's cycle, or with the first valid
sample after it. The front end delays the strobe by the latency of its sample
pipeline, so the strobe marks its own place in the sample stream.

The outcome of a strobe (section 4.2) takes effect in the writer 11 clk_core
cycles after the clk_smp edge that samples ``chirp_start``.

A 32-bit counter of clk_smp cycles gives each strobe a time stamp. The
difference of two time stamps is the interval between two chirps in samples.
The counter runs through ``rst_smp_n``, and only the reset state of clk_core
(``rst_core_n``) clears it.

4 Sample capture and buffers
============================

4.1 Banks
---------

The sample buffer has two banks. Bank 0 is ``sb0`` (samples 0 to 511) and
``sb1`` (samples 512 to 1,023). Bank 1 is ``sb2`` and ``sb3`` in the same way.
Sample ``n`` of a chirp is word ``n mod 512`` of its macro.

Each bank is in one of four states: free, filling, full or reading. A bank
becomes free only when the reader releases it after its fourth pass.

4.2 Strobe outcomes
-------------------

The outcome of a strobe taken by the writer is given below. Strobes are
taken only while ``CTRL.enable`` is 1 and the front end is out of reset.

.. table:: Strobe outcomes

   ==================================  =================================================================================
   Condition at the strobe             Outcome
   ==================================  =================================================================================
   no bank filling, a bank free        the free bank starts filling; with both free, bank 0 is taken after bank 1 was last filled and bank 1 otherwise
   a bank filling                      that chirp is aborted and counted in ``ABORT_COUNT``; its bank starts filling again with the new chirp
   no bank filling, no bank free       the strobe is dropped and counted in ``DROP_COUNT``
   ==================================  =================================================================================

After reset bank 1 counts as last filled, and a bank counts as filled when it
starts filling, also if that fill is later abandoned or aborted.

When a bank starts filling it records the chirp index, the time stamp and the
applied correction (section 8.5). A filling bank becomes full after its
1,024th sample is written. Clearing ``CTRL.enable`` abandons a filling bank and
frees every full bank without counting them. A chirp being read completes.

5 Center stage
==============

5.1 Table
---------

The table macro holds 512 words loaded by the host. Words 0 to 255 hold the
quarter-wave pair for index ``i``: sine ``S`` in bits 15..0 and cosine ``C``
in bits 31..16, for the angle ``i / 1024`` turn. Words 256 to 511 hold the
half window: word ``256 + h`` holds coefficient ``W[2h]`` in bits 15..0 and
``W[2h+1]`` in bits 31..16. Coefficients are signed 16-bit values. The
default contents are ``S = round(32767 sin(2 pi i / 1024))``,
``C = round(32767 cos(2 pi i / 1024))`` and a Hann window
``W[j] = round(32767 * 0.5 * (1 - cos(2 pi (j + 0.5) / 1024)))``, where round
takes halves away from zero.

5.2 Passes
----------

A chirp is processed in four passes ``p = 0..3``. Each pass reads samples
``n = 0..1023`` of the bank once, in order, and the center stage sends each
mixed sample to every lane.

5.3 Window
----------

Sample ``n`` uses coefficient ``w = W[j]`` with ``j = n`` for n < 512 and
``j = 1023 - n`` otherwise. With ``s`` the sample:

.. code-block:: text

   a_i = (s_i * w) >>> 15                         16 bits
   a_q = (s_q * w) >>> 15                         16 bits

5.4 NCO
-------

The NCO has a 36-bit phase ``phi``, frequency ``f`` and slope ``g``. At sample
0 of every pass they are loaded with the values that the tracker prepared for
the chirp (section 8.4). After each sample, ``phi <- phi + f`` and then
``f <- f + g``, all in 36 bits. The phase of sample ``n`` is therefore

.. code-block:: text

   phi(n) = phi0 + n * f0 + g * n * (n - 1) / 2   (mod 2**36)

The table index is ``p = phi[35:26]``. With quadrant ``q = p[9:8]`` and word
``i = p[7:0]`` giving ``(C, S)``, the cosine and sine of ``p`` are
``(C, S)`` for q = 0, ``(-S, C)`` for q = 1, ``(-C, -S)`` for q = 2 and
``(S, -C)`` for q = 3, in 16 bits. The mixed sample is

.. code-block:: text

   x_i = (a_i * cos + a_q * sin) >>> 16           16 bits
   x_q = (a_q * cos - a_i * sin) >>> 16           16 bits

6 Zoom lanes
============

Lane ``l`` (0 to LANES-1) measures bin ``b = LANES * p + l`` in pass ``p``.
The bin's offset from the center is ``k = b - 2 * LANES`` bins, so the bins
cover ``-2 LANES .. 2 LANES - 1``. One bin is 1/1,024 of the sample rate.

6.1 Oscillator
--------------

The lane's oscillator has a 10-bit phase ``t(n) = k * (n - 512) mod 1024``,
which is zero at mid-chirp. Its cosine ``c`` and sine ``s`` come from a fixed
quarter-wave table in logic with ``S`` and ``C`` as in section 5.1, and the
quadrant rule of section 5.4.

6.2 Accumulation
----------------

.. code-block:: text

   acc_i += (x_i * c + x_q * s) >>> 7             36 bits
   acc_q += (x_q * c - x_i * s) >>> 7             36 bits

The sum of the two products is formed in 33 bits before the shift. The
accumulators start at zero for sample 0 of each pass. After sample 1,023 the
bin is ``I = acc_i[35:4]`` and ``Q = acc_q[35:4]``.

7 History
=========

At 3 and 4 lanes, bin ``b`` of the chirp in slot ``h`` is stored as I at word
``16 h + b`` of ``hist_i`` and as Q at the same word of ``hist_q``. The slot is
the number of chirps processed before it since reset, modulo 16, so the first
chirp after reset is in slot 0 and the history holds the last 16 chirps. At 3
lanes words ``16 h + 12`` to ``16 h + 15`` are not written.

At 5 lanes the 20 bins of a chirp are stored as one word each, with I in bits
15..0 and Q in bits 31..16 after a block shift ``e`` (0 to 16) of that chirp:
the smallest value for which every ``I >>> e`` and ``Q >>> e`` of the chirp
fits in 16 bits. The two macros form one 512-word store (``hist_i`` words 0 to
255, ``hist_q`` words 256 to 511), with bin ``b`` of slot ``h`` at word
``20 h + b``, and the shift of slot ``h`` is read at register ``0x020 + h``.
This format is defined for completeness; the design is built at the lane
count given in the implementation record.

Port 0 of the history serves bin writes first, peak reads second and host
reads last. The unused port 1 of both macros has ``csb1`` high, ``clk1`` low
and a constant address.

8 Peak and tracker
==================

8.1 Magnitude and peak
----------------------

For each bin, with ``M = max(|I|, |Q|)`` and ``m = min(|I|, |Q|)`` as 33-bit
unsigned values:

.. code-block:: text

   a = M + (m >> 2) + (m >> 3)                    34 bits, unsigned

The peak ``k_p`` is the bin with the largest ``a``; on a tie the lowest bin
wins.

8.2 Interpolation
-----------------

If ``k_p`` is 0 or ``B - 1``, the fraction is ``d = 0``. Otherwise, with
``u = a[k_p + 1] - a[k_p - 1]`` and ``v = 2 (2 a[k_p] - a[k_p - 1] - a[k_p + 1])``:

.. code-block:: text

   d = 0                                          if v = 0
   d = sign(u) * floor(|u| * 2**15 / v)           otherwise, then clamped to -16384..16384

``d`` is a 16-bit fraction of a bin with 15 fraction bits.

8.3 Phase
---------

The phase of the peak bin comes from a vectoring CORDIC on ``(I, Q)`` of
``k_p``, with 35-bit ``x`` and ``y`` and a 16-bit angle ``z``:

.. code-block:: text

   x, y, z = sext(I), sext(Q), 0
   if x < 0:  x, y, z = -x, -y, 0x8000
   for i in 0..15:
       if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + T[i]
       else:       x, y, z = x - (y >>> i), y + (x >>> i), z - T[i]

``T = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0``,
which is ``round(65536 atan(2**-i) / (2 pi))``. The measured phase ``z_p`` is
the final ``z`` (16 bits). Because the NCO and every lane oscillator have zero
phase at sample 512, ``z_p`` is the tone's phase at mid-chirp and does not
jump when the peak moves from one bin to the next.

8.4 Tracker state and NCO set-up
--------------------------------

The tracker holds three 32-bit states.

.. table:: Tracker states

   ==========  ============================  ======================================================
   State       Unit of one LSB               Meaning
   ==========  ============================  ======================================================
   tau         2**-16 sample                 start time of the partner's chirp
   sigma       2**-36 turn per sample^2      beat slope
   nu          2**-36 turn per sample        carrier offset
   ==========  ============================  ======================================================

``CHIRP_RATE`` (``A``) is the change of beat frequency for one sample of
start-time offset, in 2**-36 turn per sample. Before the first pass of a
chirp the tracker prepares the NCO from the states less the chirp's applied
correction ``(tau_a, sigma_a, nu_a)``:

.. code-block:: text

   f0   = sext(nu - nu_a) - ((A * (tau - tau_a)) >>> 16)           36 bits
   g    = sext(sigma - sigma_a)                                  36 bits
   phi0 = -((f0 << 9) + (g << 17) - (g << 8))                      36 bits

The differences are 32-bit, the product is 64-bit. ``phi0`` makes the NCO
phase zero at sample 512, because ``phi(512) = phi0 + 512 f0 + 130816 g``.

8.5 Applied correction
----------------------

The correction word is absolute. Its slope and carrier fields are the
tracker states, and its start-time field is ``tau - TAU_TARGET``, so that the
DSP holds the partner's chirp at the target offset and the beat stays clear
of the DC notch of the front end. The DSP applies a word from its first chirp
strobe after ``corr_valid``. A chirp's applied correction is the last word
whose ``corr_valid`` cycle ended at or before the clk_smp edge at which the
DSP launched the chirp's ``chirp_start``, if ``CTRL.loop`` is 1, and zero
otherwise. A strobe launched at or before the clk_core edge at which
``corr_valid`` rises therefore takes the word before, and one launched at
any later edge takes the new word. A strobe reaches the writer 14 clk_core
cycles after its launch edge, so the writer takes each word for new strobes
15 clk_core cycles after its ``corr_valid`` cycle begins. Consecutive
words are at least 4,120 clk_core cycles apart (section 9). The NCO and the
measurement of a chirp therefore already include the corrections that were
in force during it. After reset, before any word, the last word is zero.
``rst_core_n`` must also return the DSP's applied correction to zero,
because the block takes the last word as zero after reset.

8.6 Update
----------

After the fourth pass and the peak search of chirp ``c``:

.. code-block:: text

   e_f = (k_p - 2 LANES) << 26  +  sext(d) << 11                    32 bits
   N   = ts(c) - ts_prev                                          32 bits
   e_p = z_p - z_prev - ((nu - nu_a) * N >>> 20)[15:0]              16 bits, 0 for the first chirp
   tau   += ((G_tf * e_f) >>> 31) + ((G_tp * sext(e_p)) >>> 15)
   sigma += ((G_sf * e_f) >>> 31) + ((G_sp * sext(e_p)) >>> 15)
   nu    += ((G_nf * e_f) >>> 31) + ((G_np * sext(e_p)) >>> 15)

Each product is 64-bit and each shifted term and sum 32-bit. All three
updates use the states before the update. ``nu_a`` is that of chirp ``c``.
Then ``z_prev = z_p`` and ``ts_prev = ts(c)``. The first chirp after reset or
after ``CTRL.enable`` rises has no previous chirp and uses ``e_p = 0``.
A chirp whose peak is below the threshold of section 8.8 leaves the states
unchanged and clears the previous chirp (added in release 1.2).

The gains are the steady-state Kalman gains of the filter, computed off line
and loaded by the host. ``e_f`` is the innovation of the mid-chirp beat
frequency, since the NCO frequency at mid-chirp is the prediction, and
``e_p`` is the innovation of the phase advance over the interval.

8.7 Correction word
-------------------

After the update, ``corr_data`` is ``{nu, sigma, tau - TAU_TARGET}`` with the
start-time field in bits 31..0, and ``corr_valid`` is 1 for one clk_core cycle. ``corr_data`` holds its
value until the next word, also through a ``rst_core_n`` that arrives in the
cycle in which it would load.
A word is sent after every chirp, weak chirps included, so the DSP
receives one word per chirp processed (added in release 1.2).

8.8 Peak qualification (added in release 1.2)
---------------------------------------------

When the partner's direct path fades or is blocked, the peak search returns
a noise bin, and an update from it would pull all three states away from
the partner. Each chirp is therefore qualified by the magnitude ``a[k_p]``
of its peak bin (section 8.1) against the threshold held in ``PEAK_MIN``.
``PEAK_MIN`` is an unsigned 16-bit value whose LSB weighs 1,024 LSB of ``a``:

.. code-block:: text

   qualified = a[k_p] >= PEAK_MIN * 1024
   weak      = not qualified

A qualified chirp updates the tracker as in section 8.6. A weak chirp
changes the block as given below.

.. table:: Outcome of a weak chirp

   ============================================  =====================================================
   Item                                          After a weak chirp
   ============================================  =====================================================
   ``tau``, ``sigma``, ``nu``                    unchanged
   previous chirp (``STATUS[8]``)                cleared, so the next qualified chirp uses ``e_p = 0``
   ``INTERVAL``                                  unchanged
   correction word                               sent as usual, from the unchanged states
   ``PEAK``, ``PHASE``, history, ``LAST_INDEX``  written as for a qualified chirp
   ``CHIRP_COUNT``, ``CYCLES``, ``CYCLES_MAX``   counted and written as for a qualified chirp
   ``STATUS[9]``                                 1
   ``WEAK_COUNT``                                incremented, stopping at 65,535
   ============================================  =====================================================

A qualified chirp sets ``STATUS[9]`` to 0. The next qualified chirp after a
weak one is treated like the first chirp after enable: it uses ``e_p = 0``
and leaves ``INTERVAL`` unchanged, so ``INTERVAL`` holds ``N`` of the last
update that had a previous chirp. Because ``a`` is never negative, every
chirp is qualified at ``PEAK_MIN = 0``, the reset value, and the block
processes chirps exactly as release 1.1 did, with ``STATUS[9]`` and
``WEAK_COUNT`` at 0.

The decision is made once per chirp and held in a flag register (reset 0)
on the free-running clk_core clock. The flag is written at the clock edge
that ends the cycle in which the peak unit reports the end of its search
(``peak_done``). The largest magnitude is final by then, since the phase
and fraction of the peak bin are computed after the last bin is compared.
The same edge raises the tracker's ``upd_start``, so the flag holds the
decision of its own chirp from the first cycle of the update to the end of
the next peak search. The flag, never the live comparison, gates the commit
of the states, the clearing of the previous chirp, the write of
``INTERVAL`` and the count, and it drives ``STATUS[9]``. ``WEAK_COUNT`` is
counted at the same edge, also on the free-running clock, and is cleared
only by ``rst_core_n``. ``CTRL.enable`` changes neither of them.

``STATUS[9]`` and ``WEAK_COUNT`` therefore change at the start of the
update, before the correction word, ``CHIRP_COUNT`` and ``STATUS[8]``. A
value written to ``PEAK_MIN`` is used from the next comparison on, that is,
from the first peak search to end after the write. A write that reaches the
register in the cycle of a comparison may give that chirp either the old or
the new threshold.

The width and scaling of ``PEAK_MIN`` follow from the peak magnitudes that
the reference model gives for the tone and for noise alone, listed below.
The figures, printed by ``python3 model/gen_cases.py --levels``, come from
the released cases, from case ``workload`` run with
the tone removed for 32 chirps, from the first chirp of case ``drift`` with
the tone removed, whose larger DC offsets are still settling, and from case
``workload`` at four times its channel amplitude (workload x4), which
brings the channels close to the ADC's full scale of 2,047. The noise is
the triangular noise of at most 3 LSB per ADC value that every case
carries.

.. table:: Peak magnitude a[k_p] in the reference model

   ==========================================  ========================  ==================
   Run                                         a[k_p]                    a[k_p] / 1024
   ==========================================  ========================  ==================
   tone, cases workload, drift and history     6,697,252 to 8,293,594    6,540 to 8,099
   tone at 6% amplitude, case short            441,839 to 502,023        431 to 490
   tone near full scale, workload x4           29,376,708 to 33,156,862  28,688 to 32,380
   noise alone, workload without the tone      8,699 to 10,683           8.5 to 10.4
   noise alone, case drift, first chirp        11,326                    11.1
   ==========================================  ========================  ==================

The noise floor is about 10 threshold LSB and the weakest tone of the cases
about 430, so an LSB of 1,024 sets the threshold between them in steps of a
tenth of the noise floor. Sixteen bits reach 67,107,840, about twice the largest
peak that a full-scale ADC tone can give, so ``PEAK_MIN = 0xFFFF`` marks
every chirp weak. A threshold of 64 (65,536) lies about six times above the
noise floor and about seven times below the weakest tone, and is the value
that the fade case uses.

9 Sequence and throughput
=========================

With ``CTRL.enable`` set, the sequencer takes the oldest full bank, prepares
the NCO, runs the four passes back to back, writes the bins of each pass to
the history while the next pass runs, releases the bank after the last read,
and then starts the peak search and the tracker update. It takes the next
full bank once the correction word is out.

The set-up and the passes follow a fixed schedule. Each pass reads one
sample per cycle, and each later pass reads its sample 0 two cycles after
the last read of the pass before, so one cycle without a read separates two
passes. The set-up and the lane pipeline have fixed lengths too, so the
time from the start of the set-up to the last accumulation of pass 3 is the
same for every chirp: 4,120 cycles, which is the chirp cycles less the
tracker cycles below.

The budgets at the shortest chirp interval of 5,120 core cycles are given
below.

.. table:: Throughput budgets

   ==========================  ============  ============================================================
   Figure                      Limit         Measured from and to
   ==========================  ============  ============================================================
   chirp cycles                5,120         start of NCO set-up to ``corr_valid``
   tracker cycles              960           last accumulation of pass 3 to ``corr_valid``
   dropped chirps              0             strobes dropped or aborted in a run at the shortest interval
   ==========================  ============  ============================================================

The last and the largest value of the first two since reset are readable in
``CYCLES`` and ``CYCLES_MAX``.

The qualification adds no cycle to the sequence. Its flag is written at
the edge that starts the update, and the tracker runs the same steps for a
weak chirp as for a qualified one, so both budgets and the measured figures
are those of release 1.1 (added in release 1.2).
