.. ============================================================================
.. r21_release.rst         Release 1.2 run: second repair round and sign-off
.. ============================================================================

=====================================================
R21: release 1.2, second repair round and sign-off
=====================================================

1 Run
=====

R21 continues R20 in the same build folder (R20's clean clone): release
1.1's stages and sign-off, the edit of release 1.2 and its first repair
round are R20's (``runs/r20_release.rst``). The first round's result, R20's
``6_1_fill.odb``, was copied to ``6_1_round1.odb``, the name that the
``Makefile`` now gives it, and its stamp set by hand; every later step ran
through make.

.. table:: Steps of R21

   ============================================  ===========  ============================================
   Step                                          Commit       Result
   ============================================  ===========  ============================================
   ``make qualify``, second round, first try     ``5cd3409``  crashed in antenna repair (section 2)
   ``make qualify``, second round, second try    ``2cbd06d``  routed; sign-off: slew on 13 pins (section 2)
   ``make qualify``, second round                ``ed52f23``  routed, 25 min at 8 threads (section 3)
   ``make signoff-qualify``                      ``ed52f23``  section 4
   ``make views``                                ``ed52f23``  section 5
   second whole sign-off, without ``--record``   ``ed52f23``  31 passed, record compared (section 4)
   ============================================  ===========  ============================================

2 Why a second round, and its first tries
=========================================

R20's single repair round left setup -0.081 ns at ss on 3 endpoints, 34
pins over the slew limit and 4 over their capacitance limit. Its log and
the final database showed the cause of the worst slew: incremental global
routing had taken three new nets from the south band to the north band
(``net13093``, ``net13094``, ``net13097``, pins 0.7 to 1.1 mm apart) around
the whole die, in guide boxes of 2.8 to 2.9 mm, and the detailed route of
``net13094`` was 3.6 mm of met1 and 1.5 mm of met2 along the die's south and
north edges (5.67 ns of slew at ss). The channels between the macros were
not full: at the middle of the macro row, 51 to 81 met2 wires crossed each of the
four inner channels, which are 86 um wide (about 185 met2 tracks before the
power straps). A trial of a second round
up to global routing on R20's result rerouted 59 nets, none around the die.

The first try of the second round (``5cd3409``, eco.tcl's own repair)
rebuilt seven nets and removed their 11 antenna diodes inside the
incremental session, and crashed in antenna repair:

.. code-block:: text

   [INFO GRT-0012] Found 6 antenna violations.
   Signal 11 received
    2# odb::dbInst::getBBox()
    3# grt::RepairAntennas::setDiodeLoc(...)

as R20's first edit had on removed fill and diodes. The second try
(``2cbd06d``, ``flow/qualify_repair.tcl`` keeping the diodes) routed, and
its whole sign-off gave 28 passed, with DRC and LVS clean, setup +0.038 ns
at ss, and ``electrical`` still open: 13 pins over the slew limit at ss,
worst ``rebuild_buffer13126/A`` at 4.70 ns, and ``_24109_/Y`` at 145.3 fF
against 137.3 fF. Two of the seven rebuilt nets had kept R20's route guides,
one of them the route around the die (4.9 mm of wire), and two gates of the
change loaded the ``scan_mode`` port's own net 2 mm from the port (2.05 ns).

Trials on that database and on the first round's result, each up to the
end of incremental global routing, showed which edits take a net up again:
moving a pin to another net with ``disconnect_pin`` and ``connect_pin``
did (both nets), and so did moving one of the
net's diodes by one site where that crossed the edge of a 6.9 um
global-routing cell (the diode stood at x = 2,387.0 um, the edge at
2,387.4); moving a diode by one site elsewhere, and disconnecting and
connecting a pin again, did not. That a net is taken up only when a pin
changes its routing cell is read from these cases, not from the router's
source. The rebuild's ``insert_buffer``, which moves the load pin to a new
net and puts the buffer in the load's routing cell, took up five of the
seven nets in the second try and left two.

3 Second round
==============

``flow/qualify_repair.tcl`` (``ed52f23``) is the second round's repair,
sourced by the unchanged ``flow/eco.tcl`` in place of its own. The log:

.. code-block:: text

   eco: start      slow  setup  -0.081 ns, hold   0.403 ns
   eco: start endpoints below zero: setup 3, hold 0
   eco: qualify_215/B moved from port net scan_mode to net12220, nearest pin 234.4 um away
   eco: qualify_214/B moved from port net scan_mode to net12220, nearest pin 42.4 um away
   [INFO RSZ-0034] Found 16 slew violations.
   [INFO RSZ-0036] Found 4 capacitance violations.
   [INFO RSZ-0039] Resized 9 instances.
   eco: 7 nets over their limits rebuilt
   eco: 11 antenna diodes kept on the rebuilt nets: ...
   eco: ANTENNA_4237 on net13097 moved by 10.12 um
   eco: rebuild_buffer13129 on _03589_ moved by 7.36 um
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   eco: repaired   slow  setup   0.117 ns, hold   0.403 ns
   eco: repaired   fast  setup   3.582 ns, hold   0.054 ns
   eco: 59 nets rewired, 0 of them clock nets
   eco: 94 nets with a non-default rule held as special nets
   eco: detailed routing                      813 s
   eco: antenna repair round 1               1077 s
   eco: antenna repair round 2               1457 s
   eco: result written                       1512 s

The lines "rebuilt ..., N diodes removed" that eco.tcl's rebuild prints
name diodes that this repair keeps. Detailed routing started at 1,058
violations and ended at 0; two antenna rounds added 4 diodes. All 94 nets
with the trunk rule were held as fixed metal, against 92 in the first round
and 93 in the edit.

4 Sign-off
==========

``make signoff-qualify SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` ran
release 1.2's whole sign-off on the final database (41 minutes) and then the
own checks on it. The sign-off ended

.. code-block:: text

   SIGNOFF PASS hawkweed_csu_qualify: 30 passed; not applicable: rebuilt, levels, faults, record

with ``signoff/pending`` empty, and every own check passed
(``runs/r21_signoff.txt``). The record check wrote 16 figures of release
1.2 to ``runs/signoff.csv`` and, so run, compared none. A second whole
sign-off of the same database, ``signoff run signoff/hawkweed_csu_qualify.toml
-D work=build/flow --out build/signoff/hawkweed_csu_qualify_recheck -j 12``
without ``--record`` (61 minutes, beside CI), gave

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hawkweed_csu_qualify: 31 passed; not applicable: rebuilt, levels, faults

with the same figures.

.. table:: Release 1.2 against release 1.1

   ====================================  ==================================  ==================================
   Figure                                Release 1.2 (R21)                   Release 1.1 (R18, R20)
   ====================================  ==================================  ==================================
   setup func ss / tt / ff (ns)          +0.031 / +2.597 / +3.623            +0.115 / +2.693 / +3.685
   setup shift ss / tt / ff (ns)         +16.020 / +17.469 / +18.067         +16.08 at ss
   hold func ss / tt / ff (ns)           +0.402 / +0.164 / +0.052            +0.406 / +0.169 / +0.053
   hold shift ss / tt / ff (ns)          +0.431 / +0.181 / +0.077            +0.455 / +0.184 / +0.079
   clk_core at ss, own check (ns)        2.926 to 3.402, skew 0.476          2.907 to 3.367, skew 0.460
   clk_smp at ss, own check (ns)         3.052 to 3.367, skew 0.315          3.04 to 3.35, skew 0.31
   clock-pin slew at tt (ps)             142.6                               122
   port-register skew at ss (ns)         0.225 clk_core, 0.185 clk_smp       0.22 at worst
   placed cells / cell area (um2)        57,740 / 581,562                    57,275 / 577,578
   synthesized cells                     48,285                              48,136
   power at tt / IR drop                 124.5 mW / 0.984%                   124.4 mW / 0.983%
   scan                                  40 of 40 shifts, 6,506 flops        40 of 40, 6,473 flops
   hold cells                            0.06% of cell area (350 um2)        0.06%
   ====================================  ==================================  ==================================

The worst setup path at ss is an SRAM read path, an estimate on the SRAMs'
typical-only views. The worst clock-pin slew is on ``u_regs.peak_min[13]``,
a new register on an existing leaf.

The change against release 1.1's final database, from the frozen check
(284 added, 0 removed, 13 resized, 6 moved, 2,347 nets rerouted) and from
the cell lists of both databases (``frozen/start.txt`` and ``final.txt``):

.. table:: Change list

   =================  =====  ==========  ==============================================================
   Change             Count  Area (um2)  Cells
   =================  =====  ==========  ==============================================================
   added              284    3,483.3     195 patch cells (191 of ``patch.sv``, 4 decode gates), 33
                                         registers, 56 repair buffers (45 ``wire``, 7
                                         ``rebuild_buffer``, 2 ``load_slew``, 2 ``max_cap``)
   resized            13     +47.5       10 gates and 2 registers of release 1.1, one ``clkbuf_8`` on
                                         a data path swapped for ``buf_8``
   moved              6      -           antenna diodes moved by the second round (section 3)
   diodes added       181    452.5       antenna repair of the edit and both rounds
   removed            0      -
   =================  =====  ==========  ==============================================================

5 Views
=======

``make views VIEWS_JOBS=6`` built the hand-off views of the final database
and read each back (``build/handoff/release.rst``, not committed): LEF with
both netlists (57,747 instances linked, 314 and 316 ports, 0 pins off an
edge), the six timing models (303 arcs of func and 151 of shift held, every
output slower at ss than at tt and at tt than at ff), the GDS (238 cells,
7 macros, 316 labels) and sign-off's SPEF, which the model sessions read
with 672 drivers without parasitics at each corner. The views were made on
``ed52f23`` with uncommitted changes in the checkout: the emptied
``signoff/pending``, the new rows of ``runs/signoff.csv`` and the two
generated tables of ``doc/integration.rst``, which ``make clock-table``
and ``make pin-table`` wrote from this database.

6 Not run, not checked, weaknesses
==================================

- A single ``make -j2 signoff`` from a clean checkout. R21 continued R20's
  build folder; release 1.2's database comes from make calls across both
  runs, and its second round from three tries (section 1).
- Three tap nets with the trunk rule were routed again: ``clk_smp_tap_3_s_1_clk``
  in the edit, ``clk_core_tap_3_n_3_clk`` and ``clk_smp_tap_3_s_0_clk`` in
  the first round, each with ``GRT-0273 Disabled NDR (to reduce
  congestion)``. They keep the rule in the database, and their met3 and
  met4 wires are 0.6 um wide, but they now run 54 to 182 um on met1 and 51
  to 751 um on met2 at 0.14 um, where release 1.1's tap nets use met3 and
  met4 only (11 um of met2 on ``clk_core_tap_2_n_0_clk``). No cell on the
  two nets changed between the edit's and the first round's databases
  (their cell lists compared), and both had lost their wires by the time
  the round held the trunk-rule nets, after its incremental global routing,
  which printed GRT-0273 for exactly these nets. So that routing ripped
  them up by itself, as the edit's did ``clk_smp_tap_3_s_1_clk``; why was
  not found. Holding the trunk-rule nets before incremental global routing
  ends, not after, is the next step. The clock trees meet their limits with
  them (section 4); sign-off does not judge the rule.
  Correction from R23 (``runs/r23_rule_net_hold.rst``): the comparison
  with release 1.1 looked at one tap net only. Release 1.1's trunk-rule
  nets also run on met1 and met2 at 0.14 um (up to 747 um of met2 on
  ``clk_core_tap_4_s_0_clk``), which the rule allows, since it widens met3
  and met4 only. R23 also found why the three nets were taken up.
- The second round's log repeats eco.tcl's "N diodes removed" for diodes
  that it keeps (section 3).
- ``flow/qualify_repair.tcl`` had comments reworded after R21 (no command
  changed); its content stamp makes a later ``make qualify`` run the second
  round again.
