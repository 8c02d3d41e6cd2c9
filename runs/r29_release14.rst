.. ============================================================================
.. r29_release14.rst       Release 1.4: mends, bench and first run
.. ============================================================================

==========================================================
R29: release 1.4, function mends and the first run
==========================================================

Release 1.4 mends four function defects of release 1.2 (``doc/releases.rst``
section 10). Its RTL and test changes are ``eco/mend/mend.patch``, applied
after release 1.2's patch, and the layout was to be a new run of the
released flow scripts (``make mend``). The build folder of earlier runs was
not on this machine, so no ECO on release 1.3's database could start
without first rebuilding releases 1.1 to 1.3 (about 6.5 hours by R26's
stage times).

1 Bench and RTL sign-off
========================

The five tests run as the parts of one bench run, ``mends``, because
sign-off accepts at most twelve runs (a first version with five separate
runs failed the design check with ``bench/runs: 16 runs (at most 12)``).
Each part failed on release 1.2's RTL and passes on release 1.4's. The
first lines that each part printed on release 1.2's RTL are given below.

.. list-table:: Parts of the run mends on release 1.2's RTL
   :header-rows: 1

   * - Part
     - Errors
     - First error
   * - reset_interval
     - 4
     - ``chirp 2 after a 400 ns front-end reset: corr_data 00e828f9...,
       expected 003ea874... from N = 3152``, then ``INTERVAL ... reads
       0xfffff428, expected 0x00000c50``
   * - applied_word
     - 4
     - ``chirp 4 launched at T-13 of word 3 applied word 3, but word 2 was
       in force`` (also T-9, T-5, T-1)
   * - loop_lock
     - 34
     - ``chirp 10 not locked, e_f 0.0932 bin``
   * - reset_word
     - 8
     - ``rst_core_n 34.6 ns before the expected corr_valid: corr_data
       changed ... without corr_valid`` (also 31.8, 28.6, 25.6 ns)
   * - reset_rdata
     - 13
     - ``host_rdata changed from 0x11111111 to 0x22222222 without
       host_ack`` at leads of 1.875 to 3.125 clk_host cycles

Sign-off's RTL checks of release 1.4 (``signoff run
signoff/hawkweed_csu_mend.toml --only lock,design,bench,mutants,coverage
-j 3``, commit ``02a01f0``) gave the figures below, equal to release 1.2's.

::

   PASS  lock         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        18 of 18 items passed, 324 s
   PASS  coverage     3 of 3 items passed, 330 s
   PASS  mutants      2 of 2 items passed, 870 s
   figures: bench_chirp_cycles=4193 bench_tracker_cycles=73 bench_dropped_chirps=0
   lines_percent 99.69, branches_percent 98.90, mutants_percent 86.67,
   control_mutants_percent 100.0

The four surviving mutants are release 1.2's (verification document,
section 7). The unit bench of the sample writer passes on release 1.4's RTL
and fails on release 1.2's (``FAIL applied, corr_valid 14 cycles before the
start``). The four-state reset simulation and the model tests (32) pass on
release 1.4's copy.

2 First run
===========

``make mend-route NUM_CORES=12`` ran synthesis (48,580 cells against
release 1.2's 48,285), floorplan, placement and the clock stage as the
released flow does, and stopped in global routing. The stage times are
given below.

.. table:: Stage times of the first run (12 threads)

   ==========================  ===========
   Stage                       Time
   ==========================  ===========
   synthesis                   3.4 min
   floorplan                   0.2 min
   global placement            22.6 min
   resizing, detailed place    1.8 min
   clock stage                 5.9 min
   global routing              114.8 min, stopped
   ==========================  ===========

The first global routing ended after its 30 extra iterations with 73
overflowed edges (met1 15, met3 52, met4 6), allowed by
``-allow_congestion``, and turned the trunk rule off on two tap nets
(``GRT-0273``). Its congestion reports every five iterations stayed at 32
to 39 congested gcells from iteration 10 on, at the ADC pins (x 1,600 to
1,800 um, y 0 to 200 um) and near clk_core's tap 3 (x 2,200 to 2,300 um,
y 600 um). ``repair_design`` on global-routing parasitics then took 29
minutes, and the incremental global routing after it turned the rule off on
four more tap nets and ended with::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

These are the places where release 1.2's netlist congested in R27 when
placed as the released flow places it (placement B, T5 to T7). Release 1.1's
netlist routes there with the same scripts, and releases 1.2 and 1.3 were
routed as ECOs on release 1.1's layout, so no full run of release 1.2's
netlist with the released flow had routed before.

3 Trials at global routing
==========================

Two trials started from the first run's floorplan (``2_floorplan.odb``),
each with one placement setting changed on the command line of the flow, 7
threads each, side by side.

.. list-table:: Trials of release 1.4 at global routing
   :header-rows: 1

   * - Trial
     - Setting
     - First global routing
     - Incremental routing after repair_design
   * - first run
     - released (density 0.50)
     - 73 overflow after 30 extra iterations (32 to 39 congested gcells
       from iteration 10 on)
     - ``GRT-0232`` after 45 min
   * - T1
     - ``GPL_ROUTABILITY_DRIVEN=1``
     - 0 overflow (106 congested gcells at iteration 10, 1 at 25)
     - not ended after 43 min, the trunk rule turned off on five tap nets;
       stopped
   * - T2
     - ``PLACE_DENSITY=0.45``
     - 0 overflow (7 congested gcells at iteration 15)
     - passed; global routing stage 53 min in all

At the released density the congested gcells lacked one track of 14 to 16.
A density of 0.45 spreads the cells over more area and gave the router that
track. Where the cells by the ADC pins moved was not measured. Setup after the stage's
``repair_timing`` on global-routing parasitics was +0.087 ns against the
stage's 0.2 ns margin (from -0.730 ns before it, 29 cells resized). The
trunk rule was turned off on one tap net (``clk_core_tap_3_s_1_clk``,
``GRT-0273``). ``flow/mend.mk`` now sets 0.45 for release 1.4.

4 T2 routed
===========

T2 went on in its trial folder from its global routing, with the released
routing and finishing steps (``do-5_2_route`` to ``do-finish``) at 12
threads. Detailed routing reached 0 violations in 26 minutes, and the
routing step's antenna repair then ran five rounds (144, 10, 3, 1 and 1
nets over the ratio, 331, 37, 20, 11 and 11 diodes), each followed by
incremental detailed routing. The final database of the routing
(``mend_t2/6_final.odb``, before the repair round) is drawn below.

.. image:: r29_t2_routed.png

Sign-off's checks other than lock, design, bench, coverage, mutants, gatesim,
equivalence, rtl, frozen, DRC, LVS, rebuilt, levels, goals, faults and
record ran on that database (``signoff run signoff/hawkweed_csu_mend.toml -D
variant=mend_t2 -D routed=mend_t2 --only ...``). The lines below are from
its log.

::

   PASS  size, structure, crossings, placement, grid, parasitics, slack
         (36 of 36), corners, power, macros, routing, constrained,
         exceptions, clocks (16 of 16), sdc (25 of 25)
   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: net14079 on met4 at
         u_table.sram/din0[25] (ratio 21206.53, at most 13067.36)
   PASS  ir           2 of 2 items passed
   FAIL  electrical   15 of 19 items passed
         fail capacitance/func/ss_100C_1v60: 2 pins over; worst
         u_table.sram/dout1[22] 33.06 fF (at most 27.56),
         u_table.sram/dout1[12] 29.94 fF (at most 27.56)

The slack check gave setup +0.168 ns (func, ss) and hold +0.073 ns at ff in
func and shift. Clock-pin slew is 122.7 ps at tt and port skew on clk_core
0.155 ns at ss. The ir check gave 18.6 mV at ss on both rails (1.163% on VDD,
1.166% on VSS, worst at ``u_sb2``). The run's figures also give
``die_area_um2=5.0133e+06``, over the locked goal of 5,004,080 um2: the
outline script derived the die from the new netlist's area, since release
1.4's flow gives it no frozen ``DIE_AREA`` and ``CORE_AREA``. The power check of
``signoff/hawkweed_csu_mend_tt.toml`` at tt gave ``power_mw=126.39`` and
``standard_cell_power_mw=45.048`` against the goal of 38.866 mW. Its run
with ``--only power,goals`` also failed on the locked goal ``die_area_um2``,
which that run does not measure, so the row ``power_tt`` of ``make
signoff-mend`` must run the check that measures the die area too.

The own checks ran on the same database with that run's SPEF (``make
own-checks`` with ``OWN_ODB`` and ``RESULTS`` of the trial). Their rows are
given below.

::

   check-floorplan  PASS  check_floorplan: 51 passed, 0 failed
   clock_tree       PASS  clk_core 2.846 to 3.409 ns, skew 0.563 ns (limit 0.6);
                          clk_smp 2.995 to 3.360 ns, skew 0.365 ns
   hold             PASS  worst 0.073 ns at ff
   scan             PASS  40 of 40 chain shifts, 6607 flops, 450 s
   utilization      FAIL  die/frozen: final die 0.000 0.000 5008.480 1000.960,
                          frozen die 0.000 0.000 4999.280 1000.960 um

The clk_core skew of 0.563 ns is within the limit but above release 1.2's
0.476 ns.

5 Not done
==========

- The repair round on T2's database (``flow/eco.tcl`` on sign-off's
  extraction, in the trial's own variant) ran its resizing and its
  detailed routing (500 s), found three nets over the antenna ratio and
  then stopped with ``Signal 11 received`` in the antenna repair that
  follows (``6_0_eco.log``, make's ``Error 139``). The fault was not traced
  further. R27 and R28 met router faults in antenna repair too.
- Release 1.4's flow must take release 1.1's outline (``DIE_AREA`` and
  ``CORE_AREA``) to meet the locked die area.
- Lock, bench on the netlist (gatesim), equivalence, rtl, frozen, DRC and
  LVS were not run on any layout of release 1.4.
- ``make mend`` has not run with ``flow/mend.mk``. T2 ran the same settings
  at 7 threads in a trial folder; whether the committed steps reproduce its
  placement at another thread count was not checked.
- The antenna net into ``u_table`` and the two read-data pins of ``u_table``
  over capacitance are open. Release 1.3's own ECO path (the power
  recovery) is not part of release 1.4, and its standard cells draw 2.4 mW
  more than release 1.3's at tt.
