.. ============================================================================
.. r30_release14.rst       Release 1.4: built in release 1.1's outline
.. ============================================================================

==========================================================
R30: release 1.4 built in release 1.1's outline
==========================================================

R30 builds and judges release 1.4 (``doc/releases.rst`` section 10) after
the changes that R29 left as next steps: release 1.1's outline, the repair
round's antenna repair and the power row at tt, and one more found on the
way, a global-routing setting for the field at the ADC pins. The flow ran at
11 threads (``NUM_CORES=11``) from R29's synthesis, which none of these
changes touches.

1 Outline
=========

``flow/mend.mk`` gives the flow release 1.1's die (0 0 4,999.28 1,000.96
um) and core (10.12 10.88 4,989.16 990.08 um), whose margins of 10.12 and
10.88 um are the site and row multiples of ``doc/floorplan.rst``, and the
floorplan stamp now includes the file. The floorplan log reads::

   outline: frozen die 0 0 4999.28 1000.96, core 10.12 10.88 4989.16 990.08

The core is 9.2 um narrower than the one that R29's T2 derived from the
netlist. Sign-off's placement check measures ``die_area_um2=5.0041e+06``,
within the locked 5,004,080 um2.

2 Global routing
================

Placement at the density of 0.45 (timing-driven target raised to 0.473 by
the placer) took 22.0 min and the clock stage 6.1 min (commit ``2921c22``).
The first global routing then ended after its 30 extra iterations with 154
overflow (met1 27, met2 8, met3 106, met4 13), all of it in one field
(congestion report: 64 gcells between x 1,650 and 1,800 um and y 0 and 200
um). The run was stopped there, since R29's incremental routing had stopped
with ``GRT-0232`` at 73.

The field lies under ``u_table``'s south edge, where the 97 ADC input pins
stand between x 1,635 and 1,723 um. The cells there fill only 23 to 28% of
the rows (measured on the clock stage's database in bands of 150 um between
the core's south edge and the macro halo), so the cells are not packed; the
overflow is horizontal, from the buses that cross the field under the macro
row: the ADC inputs and their port registers, the front end's data, and the
writer's words to the sample-buffer SRAMs (``u_buffer.u_sb0.wdata0`` and
others among the sources of the congested gcells). The congested gcells
lacked one or two of 12 to 17 horizontal tracks. met3 already keeps 90% of
its tracks for global routing and met1 55%, so ``flow/mend_global_route.tcl``
runs the released hook and then keeps 70% of met1's (commit ``7a776a6``;
release 1.4 only, part of its routing stamp).

With it, the first global routing ended with 0 overflow after 12 extra
iterations (wire 4.888 m against R29's 4.859 m at 0.50), the incremental
routings after ``repair_design`` (589 s) and ``repair_timing`` passed, and
the stage took 41.4 min. Its setup repair left 2 of 70 endpoints below the
0.2 ns margin (``RSZ-0062``), and hold repair inserted 23 buffers.

3 Detailed routing
==================

Detailed routing reached 0 violations, and the routing step's antenna
repair ran two rounds (134 nets over the ratio with 293 diodes, then 9 with
12) and ended with none over the ratio. The routing step took 72.5 min.

4 Repair round
==============

R29's repair round on T2 had stopped with ``Signal 11`` in
``grt::RepairAntennas::setDiodeLoc``, on ``odb::dbInst::getBBox``. Three
runs on T2's database at 4 threads found the cause and checked the mend:

.. list-table:: Repair-round runs on T2's database
   :header-rows: 1

   * - Run
     - Setting
     - Outcome
   * - probe 1
     - repair round without antenna rounds
       (``MAX_REPAIR_ANTENNAS_ITER_DRT=0``), then
       ``flow/release2/antenna.tcl`` in a session of its own
     - the round passed; the antenna session stopped with the same
       ``Signal 11`` after ``Found 3 antenna violations``
   * - probe 2
     - antenna session with the diodes renamed during its rounds
     - five rounds (3, 2, 1, 1 and 1 nets over the ratio; 13, 12, 11, 11
       and 5 diodes), the 52 new diodes numbered from ``ANTENNA_4870``, no
       net over the ratio afterwards
   * - probe 3
     - repair round with its own antenna rounds and the renaming after its
       first detailed routing
     - the next detailed routing stopped on ``DRT-1231 Pin ANTENNA_579/DIODE
       does not have access point`` (and others), then ``invalid command
       name "NULL"`` in the round's retry

``repair_antennas`` names its diodes ``ANTENNA_1``, ``ANTENNA_2`` and on,
counting from 1 in each session, and ``odb::dbInst::create`` gives no
instance for a name that is taken; T2's routed database held 4,868 such
diodes from its routing step, and ``setDiodeLoc`` read the missing
instance. ``flow/eco.tcl`` (and ``flow/release2/antenna.tcl``, which reads
its procedures) now give the diodes already there other names
(``csu_diode_N``) before the session's first detailed routing and give
them back after the antenna rounds, numbering the new diodes above the
highest number there. Probe 3 showed that the router keeps the names of its
first run in a session, hence the renaming before it (commit ``1bd79f4``).

In probe 3 the round also rebuilt ``net14079`` with a buffer beside
``u_table.sram/din0[25]``: T2's routing step had hung 52 diodes on that
net, whose 1.2 mm met4 wire from a ``buf_16`` by the north edge stayed over
met4's side-area ratio. The round now rebuilds any macro input over the
antenna ratio in the same way as a net over a slew or capacitance limit
(``CSU_ECO_MACRO_ANTENNA=1``, release 1.4 only). Probe 3 and a probe 4
with the final script were stopped once R30's own round had run.

``make mend-route NUM_CORES=11`` (commit ``7a776a6``) had built the
routed database; ``make signoff-mend NUM_CORES=11 SIGNOFF_CORES=12`` at
commit ``1bd79f4``, whose stage inputs up to routing are the same, went on
from it. R30's repair round (``make mend``, 45 min with extraction, report
and GDS)
found no macro input and no net over its limits to rebuild. It raised setup
at ss from +0.023 to +0.125 ns by its own estimate (hold +0.354 ns at ss,
+0.078 ns at ff), rewired 4 nets, and its three antenna rounds (one net
over the ratio each time, one diode each) ended with none over the ratio::

   diodes: 5023 kept their names, 3 new from ANTENNA_5024

5 Sign-off
==========

``make signoff-mend NUM_CORES=11 SIGNOFF_CORES=12`` ran the whole sign-off
of ``signoff/hawkweed_csu_mend.toml`` on the final database
(``mend_eco/6_final.odb``). The lines below are from its log
(``build/signoff/own_mend/run.log``), 63 min with 12 cores; the DRC deck
ended 54 min into it.

::

   PASS  lock         2 of 2 items passed, 3 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  crossings    6 of 6 items passed, 148 s
   PASS  bench        18 of 18 items passed, 249 s
   PASS  equiv        6 of 6 items passed, 263 s
   PASS  grid         7 of 7 items passed, 314 s
   PASS  parasitics   3 of 3 items passed, 341 s
   FAIL  electrical   13 of 19 items passed, 342 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst scan_out[3] 3.053 ns (at most 1.5)
           fail slew/func/tt_025C_1v80: 1 pins over; worst scan_out[3] 2.206 ns (at most 1.5)
           fail slew/func/ff_n40C_1v95: 1 pins over; worst scan_out[3] 1.52 ns (at most 1.5)
           fail slew/shift/ss_100C_1v60: 1 pins over; worst scan_out[3] 3.053 ns (at most 1.5)
           fail slew/shift/tt_025C_1v80: 1 pins over; worst scan_out[3] 2.206 ns (at most 1.5)
           fail slew/shift/ff_n40C_1v95: 1 pins over; worst scan_out[3] 1.52 ns (at most 1.5)
   PASS  slack        36 of 36 items passed, 348 s
   PASS  corners      12 of 12 items passed, 355 s
   PASS  antenna      1 of 1 items passed, 403 s
   PASS  coverage     3 of 3 items passed, 410 s
   PASS  placement    4 of 4 items passed, 418 s
   PASS  frozen       4 of 4 items passed, 552 s
   PASS  constrained  19 of 19 items passed, 604 s
   PASS  macros       11 of 11 items passed, 604 s
   PASS  exceptions   3 of 3 items passed, 604 s
   PASS  clocks       16 of 16 items passed, 604 s
   PASS  sdc          25 of 25 items passed, 605 s
   PASS  power        5 of 5 items passed, 932 s
   PASS  routing      6 of 6 items passed, 961 s
   PASS  ir           2 of 2 items passed, 1335 s
   PASS  mutants      2 of 2 items passed, 1361 s
   PASS  rtl          6 of 6 items passed, 1410 s
   PASS  lvs          11 of 11 items passed, 1834 s
   PASS  gatesim      24 of 24 items passed, 1962 s
   PASS  drc          3 of 3 items passed, 3243 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL hawkweed_csu_mend (not signed off): 29 passed; failed: electrical, record; not appli...

6 Power at tt and own checks
============================

The row ``power_tt`` runs ``signoff/hawkweed_csu_mend_tt.toml`` with
``--only bench,placement,power,goals``. Every goal is now measured; only the
power goal is open, listed in ``signoff/pending``, so the row fails::

   OPEN  goals        4 of 5 items passed, 0 s
           fail standard_cell_power_mw: 44.639 (at most 38.866)
   figures: bench_chirp_cycles=4193 bench_tracker_cycles=73
   bench_dropped_chirps=0 die_area_um2=5.0041e+06 core_area_um2=4.8755e+06
   cell_area_um2=5.8958e+05 power_mw=125.97 standard_cell_power_mw=44.639

The standard cells draw 16.675 mW in the clock network, 13.409 mW in
registers and 14.556 mW in combinational logic at tt.

The own checks ran while the sign-off run went on, with its extraction
(``make own-checks`` with release 1.4's variables, ``OWN_LOGS``
``build/signoff/own_mend_early``, 3 sign-off cores for ``power_tt``). Their
rows are given below.

::


   Check            Result  Seconds  Last line
   ---------------- ------ --------  ---------
   power_tt         FAIL        635  SIGNOFF PARTIAL hawkweed_csu_mend_tt ... open: goals ...
   utilization      PASS         11  utilization: PASS
   clock_tree       FAIL         69  clock_tree: FAIL (2)
   hold             PASS        164  hold: PASS
   fourstate        PASS          1  fourstate: PASS
   check-floorplan  PASS        106  check_floorplan: 51 passed, 0 failed
   scan             PASS        439  scan: PASS 40 of 40 chain shifts, 6607 flops, 438 s

``make signoff-mend`` then ran the same rows itself after its sign-off
run (``build/signoff/own_mend.txt``, 123 min for the whole command) with
the same results: sign-off FAIL, power_tt FAIL, clock_tree FAIL, and
utilization, hold, four-state, check-floorplan and scan PASS.

The clock-tree check measures clk_core's insertion from 2.714 to 3.427 ns,
so its skew of 0.713 ns is over the 0.6 ns limit: the trunk's arrivals
alone spread from 0.615 to 1.130 ns, and the tap-to-leaf stage from 1.154
to 2.334 ns. clk_smp's skew is 0.442 ns (2.831 to 3.272 ns). A copy of
the check that also lists the earliest sinks (run by hand on the same
database and extraction, not committed) gives four clk_core sinks below
2.827 ns, the latest arrival less 0.6 ns:

.. table:: Earliest clk_core sinks in R30 (ss, late arrival)

   ========  ==============================================  ==========================
   Arrival   Sink                                            Last stages
   ========  ==============================================  ==========================
   2.714 ns  ``u_writer.wr_en[0]`` register                  ``clk_core_trunk_3_0_r1``
   2.800 ns  ``u_history.u_hist_q.rdata0[20]`` register      ``clk_core_tap_5``
   2.801 ns  ``u_history.u_hist_i.rdata0[2]`` register       ``clk_core_tap_5``
   2.817 ns  ``u_buffer.u_sb0.sram/clk0``                    ``clk_core_trunk_3_0_r1``
   ========  ==============================================  ==========================

The first one hangs on a net of the trunk itself; without it the skew
would be 0.627 ns, still over by 0.027 ns.

Setup is +0.130 ns at ss (``u_tracker``), hold +0.078 ns at ff in func and
shift (``lane[1]`` to ``lane[2]``), clock-pin slew 115.3 ps at tt and port
skew 0.342 ns on clk_core at ss (limit 0.5). ``power_mw`` at ss is 117.36
mW. The record check fails because ``runs/signoff.csv`` has no row for
``hawkweed_csu_mend``; no run with ``--record`` was made, since the
figures will change with the ECO round that the misses need.

7 Result
========

Release 1.4 is not signed off. Two targets are missed:

- slew at the output ``scan_out[3]``, 3.053 ns at ss against 1.5 ns (also
  over at tt and ff, in func and shift). The port's net is a 3.15 mm wire
  from ``place4590``, a ``clkbuf_16`` that placement's repair put at x
  3,154 um, to the pin at x 0 (the west edge, y 974 um). The repair
  round's rebuild passes over port nets, and its ``repair_design`` left
  this one.
- clk_core skew, 0.713 ns against 0.6 ns (own clock_tree).

The settings of ``flow/mend.mk`` and ``flow/mend_global_route.tcl`` were
found on this netlist and outline only, and the flow ran at 11 threads
(make's default is 8), so a rebuild at another thread count may not repeat
this layout exactly.

The layout of the final database is drawn below.

.. image:: r30_routed.png
