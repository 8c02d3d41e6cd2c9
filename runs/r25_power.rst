.. ============================================================================
.. r25_power.rst          Power stage of release 1.3
.. ============================================================================

=====================================
R25: power stage of release 1.3
=====================================

1 Run
=====

``make power NUM_CORES=8`` built release 1.3 on release 1.2's final
database of R22, with the stage scripts of commit ``14a77cf``. The build
folder was a copy of R22's, so releases 1.1 and 1.2 were not built again,
and make took their stamps as they stood. The stage ran in three parts:

- sign-off's parasitics and power checks on release 1.2's final database
  (``--only parasitics,power``, 247 s and 576 s), for the extraction and the
  workload activity that the recovery reads;
- the recovery session of ``flow/power.tcl`` (3,176 s);
- sign-off's extraction of the result (252 s), the repair round (638 s),
  the trunk-rule net comparison, and the flow's final report and GDS.

2 Recovery
==========

Of 10,106 cells with a smaller master, 2,683 toggle a million times a
second or more and keep the setup guard, 41 more were left out beside held
metal, and 1,924 were resized. The session removed the wires of 3,716 nets
and routed them again with the 94 trunk-rule nets held as fixed metal.
Incremental global routing took 5 s, printed no GRT-0273, and left every
held net special, without guides or wire. Detailed routing and antenna
repair went as the table below gives.

.. list-table:: Routing of the recovery session
   :header-rows: 1

   * - Step
     - Router violations by iteration
     - Antenna nets after it
     - Diodes added
   * - detailed routing
     - 11,920, 2,402, 1,622, 214, 51, 2, 1, 1, 0
     - 111
     - 313
   * - antenna round 1
     - 2,777, 303, 216, 5, 0
     - 13
     - 50
   * - antenna round 2
     - 673, 51, 26, 0
     - 2
     - 2
   * - antenna round 3
     - 51, 0
     - 1
     - 1
   * - antenna round 4
     - 8, 0
     - 0
     - none

The flow's own timing of the edited database, on release 1.2's
extraction, stayed at setup +0.031 ns at ss and hold +0.051 ns at ff.

3 Repair round
==============

Sign-off's extraction of the recovered database showed one miss, which the
stage had not predicted:

::

   power: start      slow  setup  -0.009 ns, hold   0.422 ns
   power: start      fast  setup   3.535 ns, hold   0.053 ns
   power: start endpoints below zero: setup 1, hold 0

The endpoint is ``u_buffer.u_sb3.rdata1[4]``, on sb3's read path, which kept
0.031 ns in release 1.2. No cell on that path was resized, since its slack
was below the setup guard, but nets on it were routed again because another
pin of theirs changed, and the guard judges only the paths through a
resized cell. The repair round resized 14 gates (sizing only, no buffer),
which took setup at ss to +0.125 ns in the flow, legalized the 9 cells that
grew without moving any, and routed 19 nets in 165, 15, 12 and 0 router
violations with no antenna violation after it. Two long-wire buffers
(``wire11917``, ``wire12009``) left the round as ``dlymetal6s2s_1`` in place
of ``buf_6``, since the resizer chooses among every cell of a buffer's
function. The own hold check counts them among the delay cells (10 in
place of 8), and the breakdown of ``scripts/power/breakdown.py`` moves them
from the data buffers to the delay cells.

4 Trunk-rule nets
=================

``scripts/power/compare_rule_nets.py`` compared release 1.2's final
database with the repair round's result and passed:

::

   same 94, changed 0, only in reference 0, only in result 0
   RULE NETS PASS: all 94 nets with a non-default rule unchanged

Its selftest, run on release 1.2's database, changed one wire in a copy and
failed as it must:

::

   same 93, changed 1, only in reference 0, only in result 0
   SELFTEST PASS: the comparison fails on clk_core_tap_0_s_0_clk alone, as it must

5 Builds that did not finish
============================

Two earlier builds of the same stage were stopped:

- The first checked placement before routing and stopped on DPL-0010
  (blocked layers) at 78 cells, because the checker takes the held met1
  shapes of a trunk-rule net over its own cells' pins for blockages. The
  check now runs after the held nets are released and the fill is back.
- The second ended its first detailed routing with two met1 shorts between
  the rerouted net ``_01847_`` and the held tap net
  ``clk_smp_tap_3_s_0_clk`` at (1928.2, 80.3), whose held wire lay over a
  pin of that net. It was stopped during antenna repair. Cells with a pin of
  any of their nets within 1 um of a held li1 or met1 shape are now left
  out (41 cells).

6 Power estimate
================

``scripts/power/estimate.tcl`` on the recovered database, with its own tt
extraction and release 1.2's workload activity, gives 42.609 mW for the
standard cells, 98.67% of release 1.2's 43.184 mW. The trial of attempt 1
without the floor gave 42.282 mW with 7,425 resized cells on release 1.2's
wires. The routed figure also carries the 366 antenna diodes that the
rerouted nets took.

Sign-off's power check of the final database gives 42.610 mW. The change by
class, from ``scripts/power/breakdown.py --before`` release 1.2's run
``--after`` R25's, is given below in mW.

.. list-table:: Standard-cell power by class, release 1.2 and 1.3
   :header-rows: 1

   * - Class
     - Internal, 1.2 / 1.3
     - Switching, 1.2 / 1.3
     - Change
   * - Registers and latches
     - 11.706 / 11.706
     - 1.280 / 1.269
     - -0.012
   * - Clock gates
     - 3.762 / 3.762
     - 1.751 / 1.751
     - 0.000
   * - Clock-tree buffers and inverters
     - 3.404 / 3.404
     - 7.172 / 7.171
     - -0.001
   * - Data buffers
     - 1.160 / 0.732
     - 4.674 / 4.617
     - -0.486
   * - Logic
     - 3.527 / 3.474
     - 4.714 / 4.690
     - -0.078
   * - Delay cells
     - 0.019 / 0.019
     - 0.014 / 0.015
     - +0.001

Most of the saving is the internal power of data buffers, which the
downsizing cut by 37%.

7 Sign-off and own checks
=========================

``make signoff-power NUM_CORES=8 SIGNOFF_CORES=14 OWN_THREADS=2`` judged the
final database (66 min of sign-off, 18 min of own checks):

::

   SIGNOFF FAIL hawkweed_csu_power (not signed off): 29 passed; failed: goals, record; not applicable: rebuilt, levels, faults
   fail standard_cell_power_mw: 42.61 (at most 38.866)
   error run: runs/signoff.csv has no row for hawkweed_csu_power: run once with --record, and commit it

The goal stands in ``signoff/pending`` as a miss (``doc/releases.rst``
section 4.4). The record row was then written by a run of the checks that
give its figures with ``--record``, which ended ``SIGNOFF PARTIAL
hawkweed_csu_power (not signed off): 8 passed; open: goals; not applicable:
record``. A second whole run (68 min at 14 cores), with the record in
place and no file changed, gave:

::

   SIGNOFF OPEN hawkweed_csu_power (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

The own checks are given below.

.. table:: Own checks on release 1.3 (``build/signoff/own_power.txt``)

   ================  ======  =======================================================
   Check             Result  Figures  
   ================  ======  =======================================================
   signoff           FAIL    the verdict above
   utilization       PASS    utilization: PASS
   clock_tree        PASS    clk_core 2.925 to 3.401 ns, skew 0.476 ns; clk_smp 3.041 to
                             3.372 ns, skew 0.330 ns; both 0.476 ns
   hold              PASS    0.07% hold-cell area (375 um2), no endpoint below 0
   fourstate         PASS    fourstate: PASS
   check-floorplan   PASS    51 passed, 0 failed
   scan              PASS    40 of 40 chain shifts, 6,506 flops
   ================  ======  =======================================================

``make views VIEWS_JOBS=6`` built release 1.3's hand-off views and read
them back (``readback: PASS``). The first call stopped on the lint of a
``.ports`` file, because the grouped rule of the stand-alone constraints
wrote and linted ``$@``, which was that file when make started the rule
from it. The rule now names its SDC file, and the second call passed, with
every stand-alone constraint file within 0.000004 ns of sign-off's setup
and hold and of the slack through each port.

8 Not run, not checked
======================

- ``make -j3 signoff`` from a clean checkout: release 1.3 was built on a
  copy of R22's build folder, so releases 1.1 and 1.2 were not built again.
- Which paths moved at tt and ff, and why the clock figures moved by up to
  15 ps with no clock cell or clock wire changed.
- Mode shift and the tt corner are not timed inside the stage.
