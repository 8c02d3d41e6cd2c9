.. ============================================================================
.. verification.rst        Testbench runs and their cover
.. ============================================================================

=====================================
Hawkweed-CSU verification
=====================================

1 Testbench
===========

The self-checking testbench ``hawkweed_csu_tb`` holds one instance of
``hawkweed_csu``, named ``dut``, and works only through its ports. It was
written from the functional specification and the ports and registers
document, not from the RTL. Each run is chosen by the plusarg ``+test=NAME``,
and ``+seed=N`` changes the clk_host phase and every random choice (without
it the seed is drawn from the test name). A run ends with ``BENCH PASS`` or
with ``BENCH FAIL`` after the first eight errors. A watchdog ends every run
that overstays its time.

The expected values come from the cases in ``tests/cases``, which the
reference model writes (see the Hawkweed-CSU reference model document). A
case gives the setup writes, the ADC samples and chirp indices, and for every
chirp the correction word, the peak, the phase and the history bins. After the
setup writes the bench sends a strobe every interval with 1,024 valid samples
from the strobe's cycle, and idle samples in between.

1.1 Clocks and drivers
----------------------

The clocks and the timing of the bench's drivers and samplers are listed
below. Times count from the rising edge of the named clock.

.. table:: Clocks and drivers

   ===================  =============================================================================
   Item                 Timing
   ===================  =============================================================================
   clk_core             ``+period_ns`` (12.5 ns), first rising edge at one period
   clk_smp              four clk_core periods, rising with every fourth clk_core rising edge
   clk_host             20.001 to 20.010 ns, first edge 0.2 to 19.6 ns, both chosen by the seed
   clk_scan, scan_*     held at 0
   ADC and chirp pins   driven 2 ns after clk_smp, inside the 1.5 ns hold and 20 ns setup budgets
   host request         driven 1 ns after clk_host, ``host_ack`` sampled there
   monitors             corr port sampled 1 ns after clk_core, host port 0.5 ns after clk_host
   ===================  =============================================================================

The clk_host period is slightly off 20 ns, so its phase walks across
clk_core during a run. Reset pins change at random points within the cycle
that a test names. Every run starts with all three resets low for about
1 us.

1.2 Checks in every run
-----------------------

The monitors below run in every run from 600 ns, after the power-up reset
has acted.

.. table:: Monitors

   ===============================  ==========================================================================
   Monitor                          Error when
   ===============================  ==========================================================================
   corr port edges                  ``corr_valid`` or ``corr_data`` changes other than at a clk_core rising edge
   corr_valid                       it is high for two cycles, or unknown
   corr_data                        it changes in a cycle without ``corr_valid``
   host_ack                         it is high at an edge where ``host_req`` is low, except in the two edges after ``rst_host_n`` falls
   host_rdata                       it changes after a read's acknowledge and before the next acknowledge
   host access                      no acknowledge within 1,500 clk_host cycles
   ===============================  ==========================================================================

After each correction word the vector runs read ``PEAK``, ``PHASE``,
``CHIRP_COUNT``, ``LAST_INDEX``, ``STATUS[8:4]``, ``INTERVAL`` (from the
second chirp) and ``CYCLES``. The chirp cycles in ``CYCLES`` must lie
between 4,096 and the time from the chirp's last sample at the pins to its
``corr_valid``, and the tracker cycles between 1 and the chirp cycles less
4,095. The chirp cycles less the tracker cycles must equal the fixed time of
the set-up and the passes that section 9 of the functional specification
gives. With ``CTRL.loop`` set, the word of chirp ``k`` must come between the
strobes of chirps ``k+1`` and ``k+2``, which is what the vectors assume.

2 Runs
======

The runs are listed below with the plusargs that select them, what each one
checks, and the part of the contract that it covers. Section numbers refer to
the functional specification (S) and to the ports and registers document (P).
R1 to R14 are the findings of the design review.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Plusargs
     - Checks
     - Covers
   * - workload
     - ``+test=workload``
     - Case ``workload``: 8 chirps with the loop closed at the shortest interval (1,280 clk_smp cycles). Every word, peak, phase and history bin of every chirp, read after the chirp's word. ``DROP_COUNT`` and ``ABORT_COUNT`` zero and equal to strobes less words, ``CYCLES_MAX`` equal to the largest ``CYCLES`` seen. Prints the throughput figures.
     - S3 to S9, P2.2
   * - regs
     - ``+test=regs``
     - Reset values of every register, ``LANES``, unlisted addresses read zero after a write, read-write fields and bits beyond them, read-only registers and history ignore writes, ``ERROR`` write-one-to-clear. Table written and read while stopped. While enabled, a table read returns zero and a table write is not performed (``ERROR[0]``), a state write is not performed (``ERROR[1]``). States written while stopped read back.
     - P2.2, P3
   * - collisions
     - ``+test=collisions``
     - Case ``short`` with every slot read continuously while its bins are written: each read returns the old word or the new one, never the old after the new, and the new one after the word. A 300-sample gap at 5,000-cycle intervals aborts one chirp (``ABORT_COUNT`` = 1, two words). Four back-to-back chirps drop at least one strobe, and words + drops + aborts = strobes. ``STATUS`` shows the second chirp of each burst waiting full, and a second burst of two, with both banks free, puts it in the other bank than the first burst did. Clearing ``CTRL.enable`` lets the chirp in processing finish, a strobe with enable clear is not taken, and setting enable clears ``STATUS[8]``.
     - S4.2, S7, P3, R8, R13
   * - reset_smp
     - ``+test=reset_smp``
     - ``rst_smp_n`` for 400 ns in mid-chirp at each of the four clk_core phases of a sample, with more samples than a chirp after it. Each chirp is aborted (``ABORT_COUNT`` read in the first clk_host cycle after), never completes and gives no word. ``STATUS[1]`` during a longer reset. Then case ``short`` in full, and a strobe in the first clk_smp cycle after a reset, which must give no word or one complete chirp.
     - S2.3, P3, R6
   * - reset_core
     - ``+test=reset_core``
     - Fourteen chirps of zero samples, each from a fresh core. The first finds the offset of ``corr_valid`` from the strobe. In the others ``rst_core_n`` falls at 0 to 12 ns after the edge that raises ``corr_valid``, in 1 ns steps. The corr port monitors watch every step. ``corr_valid`` must come at its place, a read made during the reset is acknowledged only after it, a read in the first clk_host cycle after it completes, and the registers read their reset values.
     - S2.3, S8.7, R7
   * - reset_host
     - ``+test=reset_host``
     - ``rst_host_n`` for 420 ns in each cycle of a table write (engine stopped) and of two register reads (during case ``short``). The host drops its request at the reset and puts a write of another register on the bus. A cut write leaves the old or the new value, the new one when acknowledged, and the other register unchanged. A cut read is acknowledged with the right data or not at all. A read in the first cycle after each reset returns ``LANES``. The case passes.
     - S2.3, P2.1, R5
   * - reset_all
     - ``+test=reset_all``
     - Random samples, strobes and register traffic with the engine running, then all three resets together for 400 ns, falling in each of the four clk_core cycles of a clk_smp cycle. A read in the first cycle after each reset returns the reset value, and no count survives. Then case ``short`` in full.
     - S2.3, R5, R6, R7
   * - drift
     - ``+test=drift``
     - Case ``drift``, open loop, with the tone crossing a bin boundary: every word, peak, phase and history bin.
     - S5 to S8
   * - history
     - ``+test=history``
     - Case ``history``: 18 chirps with the loop closed. Every slot is read while its bins are written, as in ``collisions``. After the last chirp all 16 slots are read back and hold chirps 2 to 17.
     - S7, R4, R13

2.1 Runs of release 1.2
-----------------------

The peak qualification of release 1.2 (specification, section 8.8) is
tested by the patched bench of ``eco/qualify/qualify.patch``, which make
applies to a copy of the repository (``make qualify-source``). Every
released run is kept, with ``STATUS[9]`` = 0 checked at threshold 0. The
patched bench takes its case folder from ``+cases=PATH/`` (default
``tests/cases/``), because sign-off runs it from the repository's root with
the patched cases in the copy. The runs that it adds or changes are listed
below. E2 to E5 are the findings of the peak qualification review.

.. list-table:: Runs of release 1.2
   :header-rows: 1

   * - Run
     - Plusargs
     - Checks
     - Covers
   * - qualify
     - ``+test=qualify``
     - Case ``short``. Chirps qualified at the threshold just below their own peak magnitude. A ``PEAK_MIN`` write read back at once in ``STATUS`` leaves bit 9, before any chirp and after a qualified and a weak one. A weak chirp behind a dropped strobe keeps ``INTERVAL``. Four weak chirps with the host idle: ``WEAK_COUNT`` = 4, ``STATUS[9:8]`` = 10, states unchanged, every word the held word. Two weak chirps under host traffic. Enable and a host reset leave the flag and the count. The first qualified chirp after weak ones leaves ``INTERVAL`` and the second writes it. A core reset clears count, flag and threshold. A chirp of zeros equals a threshold of 0 and is qualified.
     - S8.8, P2.2, E2, E3, E4
   * - fade
     - ``+test=fade``
     - Case ``fade`` of the model (14 chirps, tone faded in chirps 5 to 8): every word, peak, phase, history bin, ``STATUS[9:8]``, ``WEAK_COUNT`` and ``INTERVAL`` against the model, with the history read throughout. From chirp 1 on ``PEAK_MIN`` is set next to each chirp's own peak magnitude, on the side of the model's decision, which checks the scaling to one threshold LSB. Re-acquisition uses ``e_p`` = 0.
     - S8.8, E2
   * - regs
     - ``+test=regs``
     - As released, with 0x01A and 0x01B as listed registers: ``PEAK_MIN`` reads back 16 bits and can be written while enabled without ``ERROR``, ``WEAK_COUNT`` ignores writes, ``STATUS`` stays 0 after threshold writes without a chirp. Unlisted addresses are drawn from 0x01C up.
     - P2.2, E5

The saturation of ``WEAK_COUNT`` at 65,535 would take 65,535 chirps at the
top level, so the unit bench ``tests/unit/csu_sequencer_weak_tb.sv``
(``python3 tests/unit/test_csu_weak_count.py`` in the copy) runs 65,550
chirps through ``csu_sequencer`` with stand-ins for its neighbours. It
checks the count and the flag in every cycle against the decision of the
``peak_done`` cycle, the limit, that enable leaves both and that reset
clears both. The four-state reset simulation of the copy also reads
``STATUS``, ``PEAK_MIN`` and ``WEAK_COUNT`` after reset and requires every
bit defined and the flag, the count and the threshold at 0.

Each new check was seen to fail on the release 1.1 RTL or on a one-line
change of the patched RTL in a scratch copy: ``STATUS[9]`` from the live
comparison, the count behind the register unit's clock gate, ``INTERVAL``
written on a weak chirp (caught by ``qualify`` only), the previous chirp
not cleared, the states committed on a weak chirp, a threshold LSB of 512
(caught by ``fade`` only) or 2,048, ``<`` as ``<=``, a 15-bit ``PEAK_MIN``,
a sticky flag, and ``STATUS[9]`` or ``WEAK_COUNT`` read as 0. The unit bench
failed on a counter without saturation, a limit of 65,534, a count of every
chirp and a delayed flag. The four-state simulation failed on a copy without
the reset of the flag.

Not tested: a ``PEAK_MIN`` write in the cycle of the comparison, whose
outcome the interface document leaves free, and saturation seen through the
register port. The order in which ``STATUS[9]`` and ``WEAK_COUNT`` change
ahead of ``CHIRP_COUNT``, ``STATUS[8]`` and ``corr_valid`` is checked
exactly only in the unit bench.

2.2 Resets at a transfer and the applied word
---------------------------------------------

The run below checks the time stamps across a front-end reset, the word
that a strobe applies near ``corr_valid``, and the two output buses without
a reset when their domain's reset comes in the cycle in which they would
load. Sign-off accepts at most twelve bench runs, so the five tests are
parts of one run, ``mends``, and follow each other in one simulation.

Every part starts from a power-up of all three domains, with the bench's
monitors, counters and flags as at time 0. It reseeds from its own name and
draws its host clock period as it would in a run of its own, so its random
draws do not depend on the parts before it. A part that cannot go on (a
missing word or acknowledge) is stopped, and the next part starts. Each part
prints its own first eight errors and a line with its outcome, and the run
fails if any part reports an error. The watchdog of the run is the sum of
the parts' own, 13.5 ms. A part can still be run alone with
``+test=`` and its name.

The parts are listed below in the order in which they run.

.. list-table:: Runs of the reset and applied-word rules
   :header-rows: 1

   * - Run
     - Plusargs
     - Part
     - Checks
     - Covers
   * - mends
     - ``+test=mends``
     - reset_interval
     - Case ``stamp`` of the model: three chirps at intervals of 2,000 and
       3,152 clk_smp cycles, with ``rst_smp_n`` for 400 ns between the
       second word and the third strobe, then again from fresh resets with
       2.4 us. The third chirp must keep ``STATUS[8]``, read ``INTERVAL`` =
       3,152 and send the model's word, whose ``e_p`` uses ``N`` = 3,152.
     - S2.3, S3.3, S8.6
   * -
     -
     - applied_word
     - Chirps of zero samples with ``CTRL`` = 3. Each strobe is launched at
       a set offset from the ``corr_valid`` edge T of the chirp before, from
       T-21 to T+7. With zero samples the applied carrier enters the word
       only through ``e_p``, so the word shows whether the strobe applied
       the new word (launch after T) or the one before (launch at T or
       earlier). ``INTERVAL`` is read after every word.
     - S8.5, S8.6
   * -
     -
     - loop_lock
     - Case ``workload``'s set-up with the loop closed against a still
       partner. The bench's DSP model makes each chirp's tone from the last
       word whose ``corr_valid`` cycle ended at or before the launch edge of
       the strobe. Intervals of 2,072 to 2,075 samples put every
       ``corr_valid`` 1 to 13 clk_core cycles after the next launch. From
       chirp 10 to 23, ``e_f`` must stay within 0.03 bin, ``e_p`` (from
       ``PHASE`` and the words) within 120 LSB, and the carrier of the word
       within 0.01 bin of the partner's.
     - S8.5, S8.6
   * -
     -
     - reset_word
     - ``rst_core_n`` for 400 ns falling 20 to 44 ns before the edge at
       which the next ``corr_valid`` would rise, in 3 ns steps. At every
       clk_core edge ``corr_data`` must hold the last word sent with
       ``corr_valid``.
     - S2.3, S8.7
   * -
     -
     - reset_rdata
     - A read of ``GAIN_TF`` (0x11111111), then a read of ``GAIN_SP``
       (0x22222222) with ``rst_host_n`` falling 0.5 to 4.5 clk_host cycles
       before its acknowledge would come, in steps of an eighth of a cycle.
       At every clk_host edge ``host_rdata`` must hold the data of the last
       acknowledge.
     - S2.3, P2.1

clk_smp edges fall on every fourth clk_core edge and ``corr_valid`` comes a
fixed number of cycles after the launch of its chirp's strobe (8,301), so
the ``applied_word`` part reaches one launch offset in four (T-21, T-17 up
to T+7).
The unit bench of the sample writer checks the boundary itself: a word
whose ``corr_valid`` cycle began 15 cycles before the cycle in which the
writer starts the bank is applied, and one 14 cycles before is not.

3 Figures and run time
======================

The workload run reads ``CYCLES_MAX`` and ``DROP_COUNT`` and
``ABORT_COUNT`` at its end and prints the three throughput figures that the
sign-off limits bound. They are given below for the RTL as built at three
lanes, from the bench check of the sign-off run named at the end of this
section.

.. table:: Throughput figures of the workload run

   ==================  ======  =======  ===========================================================
   Figure              Limit   RTL      Source
   ==================  ======  =======  ===========================================================
   chirp_cycles        5,120   4,193    ``CYCLES_MAX[15:0]``
   tracker_cycles      960     73       ``CYCLES_MAX[31:16]``
   dropped_chirps      0       0        ``DROP_COUNT`` + ``ABORT_COUNT``, equal to strobes less words
   ==================  ======  =======  ===========================================================

The runs were measured with Verilator 5.046 on the mended RTL of release
1.4, in the bench check of ``signoff run`` with three runs at a time. The
simulated time and the processor time of each run are given below. The
time of ``mends`` is that of its five parts together.

.. table:: Run time on the RTL

   ===========  ==============  ============
   Run          Simulated       Processor
   ===========  ==============  ============
   workload     0.67 ms         0.97 s
   regs         0.05 ms         0.06 s
   collisions   1.32 ms         1.21 s
   reset_smp    0.69 ms         0.81 s
   reset_core   1.62 ms         1.50 s
   reset_host   0.37 ms         0.58 s
   reset_all    0.82 ms         1.05 s
   drift        0.66 ms         0.74 s
   history      1.46 ms         1.82 s
   qualify      1.19 ms         1.19 s
   fade         1.12 ms         1.24 s
   mends        6.72 ms         8.45 s
   all          16.7 ms         19.6 s
   ===========  ==============  ============

The sign-off checks of the bench itself were run on the RTL with
``signoff run signoff/hawkweed_csu.toml --only
lock,design,bench,mutants,coverage --out build/signoff/final -j 3``, after
the ``CYCLES`` check of section 1.2 was added. Their results are given below.

.. table:: Bench checks of sign-off

   ================================  ============  ==========
   Check                             Bar           RTL
   ================================  ============  ==========
   bench runs passing                all           9 of 9
   line coverage                     90%           99.7%
   branch coverage                   90%           98.9%
   mutants caught, all modules       26 of 30      26 of 30
   mutants caught, control logic     14 of 20      20 of 20
   ================================  ============  ==========

Before that check, the same command (``--only mutants``) left one survivor
in control logic and four in all modules. Each is listed below with the job
of the logic that it changes and its outcome. The numbers are those of the
sign-off tool's draw.

.. list-table:: Mutant survivors
   :header-rows: 1

   * - Mutant
     - Change
     - Job of the logic
     - Outcome
   * - 95, control
     - ``pass_seen`` of ``csu_sequencer`` inverted at every read
     - Marks a pass as running once its reads are seen, so that the next
       pass starts in the cycle after the last read and no pass starts twice
     - Caught by the ``CYCLES`` check in every run that checks a chirp
       (first by ``reset_host`` in the sign-off draw, and by ``workload``
       and ``history`` in a Verilator build of the mutant): passes 1 to 3
       each start one cycle late, so set-up and passes take 4,123 cycles
       instead of 4,120, and the bank is released four cycles late
   * - 7, all
     - ``buf_bank`` read as 0 in the port-1 select of ``sb0``
     - Reads port 1 of a sample-buffer macro only when the center needs its
       word
     - Changes no output: ``sb0`` is also read while bank 1 is read, and
       the center never takes those words (proof ``survivor7``, section 7)
   * - 25, all
     - ``buf_addr[9]`` read as 1 in the port-1 select of ``sb1``
     - As for mutant 7
     - Changes no output: ``sb1`` is also read in the first half of each
       bank-0 pass (proof ``survivor25``)
   * - 9, all
     - ``phase_valid`` of lane 2 stuck at 1
     - Valid flag of the lane pipeline, which lets the accumulators add only
       valid samples
     - Changes no output: the accumulators of lane 2 also add between
       passes, and restart at the next first sample (proof ``contiguous``)
   * - 20, all
     - Test enable of lane 2's clock gate inverted
     - Opens the lane's clock gate in shift mode, so that its flops shift
     - Changes no output in mode func, where it keeps the clock of lane 2
       running while the lanes are idle (proof ``idle``). In mode shift it
       would close that gate while the engine is idle, which only the scan
       shift simulation of a netlist shows, since the RTL has no chains

Within the specification the late pass start of mutant 95 shows at the
ports only in ``CYCLES`` and in ``corr_valid``, three cycles later. At the
shortest interval of 5,120 cycles a chirp takes 4,196 cycles with it, so no
strobe is dropped. A strobe that finds one bank full and the other being read
is dropped if it comes before the release, so a strobe within the four
cycles by which the mutant delays the release would be dropped instead of
taken. The bench cannot place a strobe that exactly, because the
specification does not fix the latency from ``chirp_start`` to the writer,
and the ``CYCLES`` check finds the fault in every chirp.

4 Limits
========

The bench reads the history in the 3- and 4-lane format only, and stops with
an error on a case at 5 lanes.

In ``collisions`` a host read meets a bin write only when the random pauses
between reads place it in a pass dump, so that run misses some faults of the
history arbitration for some seeds. The ``history`` run watches 18 chirps
(72 pass dumps) the same way, and caught an arbitration that let a host read into a bin-write cycle in each of twelve seeds.

The hold of the front end's configuration during a core reset is checked only
through ``FE_CONFIG`` reading its reset value. Its effect on the samples is
not seen at the ports, because the steps of ``reset_core`` send zero samples.

The specification does not say which bank the first chirp after a reset
takes, so the bench checks the bank choice only between two bursts of
chirps later in ``collisions``. A strobe in the first clk_smp cycle after
``rst_smp_n`` rises falls within the synchronizer latency, and the bench
accepts it taken or not taken, as long as it is not half taken. Counters are
not driven to their largest value.

The ``reset_all`` run starts from a random state only where its plusargs hold
``+verilator+rand+reset+2``, or in the gate-level runs of sign-off, which
start every run from random states.

5 Scan shift simulation
=======================

The scan shift simulation ``tests/scan/run.py`` shifts every chain of the
final netlist. The netlist is written by OpenROAD from the routed database
(``--odb``, by default ``6_final.odb`` of the flow) without power pins and
without the cells that have no signal pin, or it is given with
``--netlist``. It is simulated in Icarus with the PDK's own cell models
(``FUNCTIONAL``, one unit of delay on every flop and latch). The SRAM macros
are stubs whose outputs are unknown, because no chain passes through them.

Before any simulation the script traces each chain back from ``scan_out[k]``
through the ``SCD`` pins of the scan flops, the ``D`` pins of the lockup
latches, and buffers and inverters, until it reaches ``scan_in[k]``. The flops
found give the chain length. Every ``sdfxtp`` must lie on exactly one chain.
A chain that starts at another port, or passes any other cell, fails the
check without a simulation.

Each run holds ``scan_mode`` and ``scan_en`` at 1, the functional clocks at
0, and drives clk_scan at 40 ns. All eight chains shift at once, with a
random pattern of 2 x 810 + 64 bits on each ``scan_in``. The bits at
``scan_out[k]`` must equal the pattern delayed by the chain length, bit for
bit, from the first bit on. The five runs differ only in the reset pins held
low for the whole run, as listed below.

.. table:: Scan shift runs

   ==========  ==========================================
   Run         Reset pins held low
   ==========  ==========================================
   released    none
   rst_core    ``rst_core_n``
   rst_smp     ``rst_smp_n``
   rst_host    ``rst_host_n``
   all_reset   ``rst_core_n``, ``rst_smp_n``, ``rst_host_n``
   ==========  ==========================================

The chains of the placed database with its clock tree (``4_cts.odb``) are
given below. Every run passed on each chain with 875 or 876 bits compared.

.. table:: Scan chains

   =======  =====  ===============
   Chain    Flops  Lockup latches
   =======  =====  ===============
   0 to 6   809    0
   7        810    2
   =======  =====  ===============

The five runs take 160 to 210 s each in Icarus 13, four at a time, and the
whole check about 6 min. The check was seen to fail on two damaged copies of
the netlist (``--break``). With the scan inputs of two flops on chains 2 and
5 exchanged, the tracing finds chain 2 starting at ``scan_in[5]``. With the
scan enable of the first flop of chain 3 tied low, the chains trace whole,
and every run fails on chain 3 with over 800 of 876 bits wrong.

The check also passed on the routed databases of runs R10 (40 of 40 chain
shifts, 448 s), R13 (40 of 40, 386 s) and R14 (40 of 40, 404 s).

6 Own sign-off checks
=====================

The targets that the sign-off command does not measure are checked by the
scripts in ``scripts/signoff``. ``make signoff`` runs them after the whole
sign-off run, and ``make own-checks`` runs them on an existing build. Each
prints one line per item and a verdict, and fails on a miss or on an input
that it cannot read. The summary goes to ``build/signoff/own.txt``. The
checks and their limits are listed below.

.. table:: Own sign-off checks

   ============  ==================================  ==========================================
   Check         Database and corner                 Limit
   ============  ==================================  ==========================================
   utilization   floorplan and final                 46 +/- 0.5 % at the floorplan (synthesized
                                                     cells and macros over the core), die aspect
                                                     5:1 within 2 %, margins of 10 um on the
                                                     site and row grid, final die equal to the
                                                     floorplan's
   clock_tree    routed, ss, func, sign-off SPEF     insertion at most 3.5 ns on clk_core and
                                                     clk_smp, skew at most 0.6 ns in each
                                                     domain and over both together
   hold          routed, ss, tt and ff, func and     hold slack at least 0, hold buffers under
                 shift                               8 % of the standard-cell area
   fourstate     RTL                                 no control output unknown after reset
   floorplan     placed                              ``scripts/check_floorplan.tcl``
   scan          routed                              section 5
   ============  ==================================  ==========================================

Insertion delay and skew are taken from the late arrivals of the rising
clock edge, with the SDC's 5 % derate. The skew across the clk_smp and
clk_core boundary is the spread over the sinks of both domains together,
which bounds every pair of launch and capture registers. Hold buffers are
the cells named ``hold*`` and every delay cell on a data path other than the
port buffers. Standard-cell area leaves out taps, fill and decap cells.

Each script was seen to fail once. The utilization check fails on a copy of
the floorplan with the die 20 um wider, the clock-tree check on the stock
clock tree of R06 (insertion 5.99 ns, skew 1.42 ns), and every check on a
missing database or SPEF.

Clock-pin slew is judged by sign-off's clocks check (at most 150 ps at tt
on every clock pin). The SDC of neither mode sets a ``-clock_path`` slew
limit, so no own check measures the slew along the tree.

7 Masking proofs
================

``tests/formal/run.py`` (``make formal``) proves with Yosys and ABC that the
four survivors among all modules change no output. Each harness in
``tests/formal`` connects RTL units as the top level does and leaves the
units around them as free inputs, resets included, so that every input
sequence is covered. The harness holds a copy of one module that the script
writes, changed by one line where the case asks for it. Registers start at
zero, as in the sign-off tool's own proofs. The cases are listed below.

.. list-table:: Masking proofs
   :header-rows: 1

   * - Case
     - Harness
     - Checked
     - Engine
     - Result
   * - ``survivor7``, ``survivor25``
     - ``buffer_center``: sample buffer and center stage
     - Miter of the unchanged and the changed buffer. The macros become
       ports, and a port-1 read returns the same word to both designs, since
       both write the same words through port 0. The center's outputs and
       its select registers must be equal, the sample words only in cycles
       in which ``select_valid`` is 1.
     - ``dprove``
     - proved, 5 s each
   * - ``contiguous``
     - ``center_lane``: center stage and one lane
     - Property of the unchanged lane: ``term_last`` comes only with
       ``term_valid``, and ``term_valid`` without ``term_first`` only after
       a cycle with ``term_valid`` and without ``term_last``
     - ``pdr``
     - proved, 2 s
   * - ``idle``
     - ``sequencer_lane``: sequencer, center stage, lane 0 and history
     - Property of the unchanged design: while the lane gate is closed no
       pass starts, and every valid, first and last flag of the center and
       the lane is 0
     - ``pdr``
     - proved, 136 s

For mutants 7 and 25 the comparison ends at the select registers, because
with the center's multipliers in the miter ``dprove`` did not decide within
its limits. Every later data register of the center loads in every cycle
alongside a valid flag of the same delay, and the lanes use a sample only
with its valid flag, so equal samples at ``select_valid`` give equal bins.

For mutant 9, ``contiguous`` shows that every cycle from a pass's first
sample to its last reaches the accumulators as valid. The changed lane adds
in every cycle, so its sums differ only between passes, and both lanes start
again from zero at the next first sample and take their bins at the same
last samples. A direct miter of the unchanged and the changed lane was left
undecided by ``dprove``.

For mutant 20, ``idle`` runs on the ungated clock. Since the flags are 0
and no pass starts while the gate is closed, the center and lanes keep their
flags in those cycles whether clocked or not, so the proof holds for the
gated design as well. A lane clocked while idle keeps its phase, offset,
accumulators and bins, whose enables are 0, and loads only data registers,
which are loaded again before their valid flag comes.

The script was seen to fail on three faults that reach the outputs. Each is a
case of its own and fails with a counterexample: ``broken7`` reads ``sb0``
for bank 1 in place of bank 0 (frame 4), ``broken9`` drops the lane's first
flag (frame 15), and ``broken20`` lets the sequencer close the gates at the
third bin of a chirp (frame 3,092). The proofs do not cover mode shift or
the macros' timing.

8 Access-time bench
===================

``tests/access/run.py`` (``make access``) measures the register port's
access times on release 1.4's RTL (``build/mend/src``) at ``LANES = 3`` and
4, the figures of the ports and registers document, section 2.1. The bench
``tests/access/access_tb.sv`` drives the top level under chirp load with
clk_host at 20.08 and 19.92 ns against clk_core at 12.5 ns. Aimed runs place
one history read at the start of each pass dump and of the peak search of
every chirp, with a chirp interval at which clk_host slips 0.08 ns a chirp,
so that the longest waits fall in every 0.1 ns phase bin. Mixed runs issue
random register, table and history accesses back to back, stopped and
while chirps are processed.

The script compares the longest time of every access kind, from the
clk_host edge that takes ``host_req`` to the edge that raises ``host_ack``,
and the longest wait in clk_core cycles with its table of expected figures.
It fails on a simulation error or time-out, a missing access kind, a kind
or longest wait that misses a phase bin, or a figure that differs. A copy of
the RTL with one more clk_core flop in the bridge's request crossing made it
fail on four figures (R32). The bench runs the zero-delay RTL, so the
crossing delay that the constraints allow is not modelled. The workload
case is built for three lanes and is used at four lanes only as load. At
``LANES = 5`` the script has no expected figures and fails, because the
peak search does not end there.
