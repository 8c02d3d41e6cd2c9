.. ============================================================================
.. r33_release15.rst       Release 1.5: release 2.0's clock structure on release 1.4
.. ============================================================================

==============================================================
R33: release 1.5, release 1.4's function with less clock power
==============================================================

Release 1.4 (R31) draws 44.625 mW of standard cells at tt, more than
release 1.3's 42.610 mW, the figure under which the power goal of
38.866 mW stands listed as missed. R33 builds release 1.5: release 1.4's
function (the same patched source) and placement, with release 2.0's clock
structure (``doc/releases.rst`` section 9), whose routed trial T21n had cut
release 1.2's clock network from 16.12 to 11.20 mW (R28). The run is ``make
lean`` (flow variant ``lean``, ``flow/lean.mk``) in a new build folder,
every stage from synthesis on, and the sign-off ``make signoff-lean
NUM_CORES=11 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record``. Detailed routing, the
repair round and the sign-off ran at commit ``be2f816``; the clock stage
and global routing ran before it with the same files, except that the
global-routing adjustments were given through ``CSU_LEAN_GRT_ADJUST``,
which the commit wrote into the hook (section 3).

1 Synthesis, floorplan and placement
====================================

``make mend-place NUM_CORES=11`` rebuilt release 1.4's synthesis,
floorplan and placement (variant ``mend``, 18 min); release 1.5 copies that
placed database, so its pins, outline and the place of every cell before
the clock stage are release 1.4's flow's. The placement was not compared
with R30's cell by cell, since R30's build folder was not at hand.

2 Clock stage
=============

``flow/release2/clock_tree.tcl`` and its balance with release 2.0's
settings (``flow/release2/cts.mk``: leaves of up to 100 fF and 30
registers within 150 um, gates of up to two leaves within 30 fF, one level
of first stages beside the tap) built, on release 1.4's placement::

   clock_tree: clk_core has 7 clock gates, 1361 free registers, 12 macro and latch pins, 47 second-stage buffers
   clock_tree: clk_smp has 0 clock gates, 568 free registers, 1 macro and latch pins, 18 second-stage buffers
   clock_tree: clk_host has 0 clock gates, 86 free registers, 1 macro and latch pins, 2 second-stage buffers
   clock_tree: 518 leaf buffers, 238 clock gates, 67 second-stage buffers
   clock_balance placement: leaves now from 2.803 to 3.007 ns

Release 1.4's clock stage copies each clock gate into every cluster of
eight of its registers: 994 gate copies in release 1.2, each a
``sdlclkp_4`` whose clock pin and internal power switch at the full clock
rate. Here 238 gates each drive one or two leaf buffers. The stage's repair
at placement found 9 slew and 29 capacitance misses (44 buffers), repaired
66 setup endpoints and added 15 hold buffers, and ended at +0.12 ns setup
and +0.05 ns hold on placement parasitics (the stage took 4 min; its log
was later overwritten in the build folder, and the figures are those read
from it during the run).

3 Global routing
================

``flow/lean_global_route.tcl`` runs release 1.4's hook (the released layer
adjustments with met1 at 0.30) and release 2.0's balance, and puts a
``diode_2`` beside each of the 379 loads of the 77 trunk-rule nets before
routing, so that global routing's antenna repair, which release 2.0 had
turned off after two router faults on such nets (GRT-0183, R27), leaves
them alone.

- First attempt, release 1.4's adjustments: the first routing ended with
  0 overflow after 13 extra iterations (4.800 m), but repair_design on
  global-routing parasitics (2,809 slew and 69 capacitance misses, 534
  buffers, 2,549 resized cells) was followed by an incremental routing that
  stopped with GRT-0116 on three gcells of horizontal overflow 1: at the
  ADC pins (x 1,718 um, y 69 um) and by clk_core's tap 3 (x 2,236 to
  2,318 um, y 649 to 683 um), among data nets and trunk-rule nets of the
  tap (``clk_core_tap_3_n_3_clk``, ``clk_core_tap_3_n_5_clk``). 19 min.
- Both horizontal layers then got more of their tracks, in two runs side by
  side from the same clock stage: (a) met1 0.25 and met3 0.05, (b) met3
  0.05 alone. Both routed to the end with 0 overflow: (a) 4.772 m, repair
  2,754 slew misses, 518 buffers; (b) 4.805 m, 2,813 slew misses, 549
  buffers. Antenna repair at global routing ran its five rounds without a
  router fault and left 8 data nets over the ratio in each, none of them a
  trunk-rule net. 14 to 15 min each.

``scripts/release2/trial_timing.tcl`` on the two global-routing databases
(the flow's estimate from its global routes with the platform's wire
values, before any repair round):

.. table:: Release 1.5 at global routing

   ==================================  ==========================  ==========================
   Figure                              (a) met1 0.25, met3 0.05    (b) met3 0.05
   ==================================  ==========================  ==========================
   setup func at ss                    +0.201 ns                   +0.080 ns
   hold func at ff                     +0.041 ns                   +0.039 ns
   hold shift at ff                    +0.080 ns                   +0.076 ns
   setup func at tt / ff               +2.733 / +3.638 ns          +2.691 / +3.586 ns
   clk_core at ss                      3.020 to 3.422 ns           3.029 to 3.416 ns
   clk_smp at ss                       2.998 to 3.322 ns           2.970 to 3.332 ns
   clock-pin slew at tt                140.7 ps                    140.7 ps
   ==================================  ==========================  ==========================

(a) is committed (``flow/lean_global_route.tcl``) and its database was
carried on as the variant's global-routing result; (b) was stopped there.
The slowest clock pin (``lane[1].u_lane/acc_i[20]``, below
``clk_lane_1__u_gate_gate_leaf_40``, 0.210 ns at ss) is the same in both.
No power estimate was made at this stage: the calibrated estimate of R27
needs a sign-off power run folder with the macro views, which a placed or
globally routed database does not give (its extraction finds no routed
net), and none was at hand in the new build folder.

4 Detailed routing
==================

``make lean-route NUM_CORES=12``: detailed routing fell from 43,426 to 0
violations, then the routing step's antenna repair added 437, 49 and 29
diodes in three rounds, each followed by detailed routing back to 0
violations, and left 0 nets over the ratio. 44.7 min; 3.748 m of wire
after the first pass. Fill, report and GDS followed (2 min).

Sign-off's power check at tt on this routed database, before the repair
round (``signoff run signoff/hawkweed_csu_lean_tt.toml --only power -D
variant=lean``, its own extraction and the workload's activity on this
netlist): 120.907 mW in all, 81.334 mW of it the macros, so 39.574 mW of
standard cells (clock network 11.687, registers 13.400, combinational
14.487 mW).

5 Repair round
==============

``make lean NUM_CORES=11``: sign-off's extraction of the routed database,
then ``flow/eco.tcl`` with ``flow/lean_repair.tcl`` (20 min in all). Its
log reads::

   eco: start      slow  setup   0.138 ns, hold   0.400 ns
   eco: start      fast  setup   3.688 ns, hold   0.049 ns
   eco: 1158 clock-tree cells held
   mend_fix: scan_out[3], 3158 um from its driver, 3 buffers
   lean_repair: 3 port buffers
   eco: 0 macro inputs over the antenna ratio
   eco: 0 nets over their limits rebuilt
   eco: repaired   slow  setup   0.138 ns, hold   0.400 ns
   eco: repaired   fast  setup   3.688 ns, hold   0.063 ns
   eco: clock-tree cells unchanged
   eco: 77 nets with a non-default rule held as special nets

``scan_out[3]`` has the same far driver as in release 1.4 (the placement is
the same), and gets the same three ``buf_8`` from release 1.4's section,
read from ``flow/mend_fix.tcl``. Two antenna rounds after detailed routing
left 0 nets over the ratio. The round's detailed routing left three met1
spacing markers between data or leaf nets and the trunk-rule nets
``clk_core_tap_3_n_0_clk`` (at 1,952.9, 597.0 um) and
``clk_core_tap_5_n_4_clk`` (at 3,733.0, 765.6 um), which the repair round
holds as special nets; sign-off's routing check counts 0 violations and
its DRC deck passes (section 8).

6 First sign-off and the skew over both domains
===============================================

The sign-off of the first round's database passed (``SIGNOFF PASS
hawkweed_csu_lean: 30 passed; not applicable: rebuilt, levels, faults,
record``, 31 min at 12 cores), and so did every own check but two:
power_tt on the goal, and the clock-tree check over both domains::

   PASS  insertion/clk_core     min 2.832 mean 3.070 max 3.307 ns (limit 3.5)
   PASS  skew/clk_core          0.475 ns over 5965 sinks (limit 0.6)
   PASS  insertion/clk_smp      min 2.993 mean 3.140 max 3.467 ns (limit 3.5)
   PASS  skew/clk_smp           0.474 ns over 569 sinks (limit 0.6)
   FAIL  skew/clk_core/clk_smp  0.635 ns over the sinks of both domains (limit 0.6)

A listing of the sinks on the same extraction (a copy of the check with a
print of each sink after 3.40 ns or before 2.87 ns and its driver, run by
hand from the build folder and not committed) showed one early sink, the
clock pin of ``u_buffer.u_sb0.sram`` at 2.832 ns, and 36 late ones at 3.400
to 3.467 ns, all on three leaves (``clk_smp_leaf_11``, a ``clkbuf_16`` of
18 registers, and ``clk_smp_leaf_16`` and ``17``, ``clkbuf_8`` of 9 each)
below one second-stage buffer, ``clk_smp_stage_4``, which the balance had
made a ``clkbuf_2`` on global-routing parasitics. At global routing the
estimate had put clk_smp's latest sink at 3.322 ns; sign-off's extraction
put it 0.145 ns later, while clk_core's latest came 0.115 ns earlier.

7 Second repair round
=====================

``make lean-fix NUM_CORES=11`` (11 min with the extraction of its start
database) runs the repair round with ``flow/lean_fix.tcl``, which makes
``clk_smp_stage_4`` a ``clkbuf_4`` and repairs hold. Its log reads::

   lean_fix: clk_smp_stage_4 now sky130_fd_sc_hd__clkbuf_4, driving clk_smp_leaf_11, clk_smp_leaf_16, clk_smp_leaf_17, clk_smp_leaf_20
   eco: repaired   slow  setup   0.133 ns, hold   0.399 ns
   eco: repaired   fast  setup   3.688 ns, hold   0.063 ns
   eco: clock-tree cells unchanged
   eco: 2 nets rewired, 2 of them clock nets

The stage's input net is the trunk-rule net ``clk_smp_tap_3_s_0_clk``,
routed again with its rule; detailed routing ended with 0 violations and
no antenna round was needed.

8 Sign-off
==========

``make signoff-lean NUM_CORES=11 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record``
found both rounds up to date and ran the sign-off (30 min), the power row
at tt and the own checks on the second round's database. The lines below
are from ``build/signoff/own_lean/run.log``::

   PASS  antenna      1 of 1 items passed, 168 s
   PASS  electrical   19 of 19 items passed, 212 s
   PASS  slack        36 of 36 items passed, 216 s
   PASS  frozen       5 of 5 items passed, 312 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  clocks       16 of 16 items passed, 337 s
   PASS  routing      6 of 6 items passed, 549 s
   PASS  ir           2 of 2 items passed, 777 s
   PASS  gatesim      24 of 24 items passed, 1179 s
   PASS  lvs          11 of 11 items passed, 1218 s
   PASS  drc          3 of 3 items passed, 1802 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hawkweed_csu_lean: 30 passed; not applicable: rebuilt, levels, faults, record

The power row at tt reads::

   fail standard_cell_power_mw: 39.573 (at most 38.866) [open: R33 release 1.5 ...]
   SIGNOFF PARTIAL hawkweed_csu_lean_tt (not signed off): 3 passed; open: goals

The main figures against release 1.4 are given below.

.. table:: Release 1.5 against release 1.4

   ==========================================  ===========================  ===========================
   Figure                                      R31 (release 1.4)            R33 (release 1.5)
   ==========================================  ===========================  ===========================
   sign-off verdict                            PASS (30 passed)             PASS (30 passed)
   standard-cell power at tt                   44.625 mW                    39.573 mW
   clock network, registers, combinational     16.656, 13.409, 14.561 mW    11.681, 13.400, 14.492 mW
   total power at tt (macros estimated)        125.96 mW                    120.91 mW
   setup func at ss / tt / ff                  +0.109 / +2.501 / +3.543 ns  +0.133 / +2.706 / +3.688 ns
   hold func at ss / tt / ff                   +0.332 / +0.140 / +0.078 ns  +0.399 / +0.160 / +0.062 ns
   hold shift at ss / tt / ff                  +0.332 / +0.140 / +0.078 ns  +0.464 / +0.170 / +0.074 ns
   clk_core at ss (own check)                  2.821 to 3.319 ns            2.832 to 3.306 ns
   clk_smp at ss (own check)                   2.831 to 3.273 ns            2.993 to 3.374 ns
   skew over both domains (own check)          0.498 ns                     0.543 ns
   port skew on clk_core at ss (limit 0.5)     0.168 ns                     0.197 ns
   clock-pin slew at tt (limit 150 ps)         115.3 ps                     122.8 ps
   worst slew at ss (limit 1.5 ns)             1.446 ns                     1.279 ns
   static IR drop at ss                        1.170% / 1.174% (18.8 mV)    1.141% / 1.144% (18.3 mV)
   placed cells, cell area                     58,917, 589,605 um2          57,953, 572,992 um2
   ==========================================  ===========================  ===========================

9 Own checks
============

The own table (``build/signoff/own_lean.txt``) reads::

   Check            Result  Seconds  Last line
   ---------------- ------ --------  ---------
   signoff          PASS       1815  SIGNOFF PASS hawkweed_csu_lean: 30 passed; ...
   power_tt         FAIL        307  SIGNOFF PARTIAL hawkweed_csu_lean_tt ... open: goals ...
   utilization      PASS          6  utilization: PASS
   clock_tree       PASS         30  clock_tree: PASS
   hold             PASS         82  hold: PASS
   fourstate        PASS          1  fourstate: PASS
   check-floorplan  PASS         58  check_floorplan: 51 passed, 0 failed
   scan             PASS        279  scan: PASS 40 of 40 chain shifts, 6607 flops, 279 s

The clock-tree check gives clk_core 2.832 to 3.306 ns (skew 0.475 ns over
5,965 sinks), clk_smp 2.993 to 3.374 ns (0.382 ns) and both domains
together 0.543 ns. Hold cells take 240 um2 (0.04% of the standard-cell
area, 22 hold buffers and 2 other delay cells). The row ``power_tt`` fails
only on the power goal, which is listed in ``signoff/pending``.

10 Not checked
==============

The three met1 markers of the first round's detailed routing
(section 5), which the second round kept, were judged by sign-off's
routing and DRC checks alone and not analysed further. The placement was
not compared with R30's; the stages ran at 11 and 12
threads, where make's default is 8, and a rebuild at another count has not
been compared. The second round's cell was chosen from a listing that is
not committed, and its edit names a cell of this run's database and stops
the round on any other. The balance on global-routing parasitics left a
second stage too small for its extracted wires, which this run mended by
hand rather than in the balance. Release 1.3's data-path recovery, which
saved 0.574 mW on release 1.2, was not run on release 1.5.

``duplicates`` finds the released repair's five commands of ``flow/eco.tcl``
again in ``flow/lean_repair.tcl``, and the section reader ``csu_section`` in
``flow/lean_repair.tcl``, ``flow/lean_fix.tcl`` and two files of
``flow/release2/``. They are left as they are, since moving them into a
shared file would change the inputs of the signed-off rounds and rebuild
them.

11 Repeat at the hand-off commit
================================

``make signoff NUM_CORES=11 SIGNOFF_CORES=12`` at commit ``39a0afc``, whose
``make signoff`` is release 1.5's, found every flow stage up to date and
ran the sign-off, the power row at tt and the own checks again on the same
final database (38 min in all). The record check compares the figures with
the rows of ``runs/signoff.csv`` and passes::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hawkweed_csu_lean: 31 passed; not applicable: rebuilt, levels, faults

Every own check gave the same result as in section 9: power_tt FAIL on the
power goal alone, the other seven PASS. ``make signoff`` therefore exits
with an error while the power goal is open.
