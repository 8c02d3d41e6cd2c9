.. ============================================================================
.. r31_release14.rst       Release 1.4: second repair round, signed off
.. ============================================================================

=====================================================
R31: release 1.4's second repair round, signed off
=====================================================

R31 mends the two misses of R30 (``runs/r30_release14.rst``) with a second
repair round on R30's final database and judges the result. The round is
``make mend-fix NUM_CORES=11`` (flow variant ``mend_fix``, 15 min with the
extraction of its start database), the sign-off ``make signoff-mend
NUM_CORES=11 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` at commit
``6c31d9b``, which found the round up to date and went on to the sign-off
run and the own checks.

1 Edits
=======

``flow/mend_fix.tcl`` is sourced by the released repair round
(``flow/eco.tcl``, ``CSU_ECO_EDITS``) in place of its timing repair. Its
log reads::

   mend_fix: scan_out[3], 3158 um from its driver, 3 buffers
   mend_fix: clk_core_leaf_149_pad_212 taken out, clk_core_leaf_149 on clk_core_tap_3_n_3_5_clk
   ...
   mend_fix: csu_skew_delay13932 between clk_core_leaf_0 and its 1 sinks
   mend_fix: csu_skew_delay13933 between clk_core_leaf_334 and its 2 sinks
   mend_fix: csu_skew_delay13934 between clk_core_leaf_357 and its 1 sinks
   mend_fix: 3 port buffers, 7 pads taken out, 3 delay cells

The output ``scan_out[3]`` gets three ``buf_8`` spaced along the line from
its driver to the pin, one per 1,000 um or less. For clk_core, the seven
latest leaves (149, 159, 161 to 164 and 168, 37 sinks at 3.401 to 3.427
ns in R30) each hung behind a ``clkbuf_2`` balance pad of about 0.39 ns at
ss below ``clk_core_tap_3_n_3_5``; the pads are taken out and the leaves
hang on the tap's net. The four earliest sinks (2.714 to 2.817 ns, the
table of R30 section 6) each get a ``clkbuf_2`` between their leaf and
them. Hold repair then found no violation, and the round's own estimate
stayed at +0.130 ns setup at ss and +0.078 ns hold at ff.

Detailed routing of the changed nets ended with two met1 spacing markers
between ``_09007_`` and the non-default-rule net ``clk_smp_tap_3_s_2_clk``
at (2,367.35, 724.10) um. Both are against the rule's wider spacing:
sign-off's routing check counts 0 violations and its DRC deck passes.

The ``[frozen]`` table of ``signoff/hawkweed_csu_mend.toml`` names the 21
clock-tree changes (seven leaves, their seven pads, four sinks and the
delay cells) with the reason, and the check passes with them.

2 Sign-off
==========

The sign-off run took 53 min with 12 cores; the DRC deck ended 53 min into
it. The lines below are from ``build/signoff/own_mend/run.log``.

::

   PASS  electrical   19 of 19 items passed, 418 s
   PASS  slack        36 of 36 items passed, 428 s
   PASS  clocks       16 of 16 items passed, 660 s
   PASS  frozen       5 of 5 items passed, 665 s
           note: clock_tree: frozen.except allows 21 changes
   PASS  routing      6 of 6 items passed, 935 s
   PASS  ir           2 of 2 items passed, 1381 s
   PASS  gatesim      24 of 24 items passed, 1888 s
   PASS  lvs          11 of 11 items passed, 1968 s
   PASS  drc          3 of 3 items passed, 3188 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hawkweed_csu_mend: 30 passed; not applicable: rebuilt, levels, faults, record

The main figures against R30 are given below.

.. table:: Release 1.4 before and after the second round

   ==========================================  ===========================  ===========================
   Figure                                      R30 (``mend_eco``)           R31 (``mend_fix``)
   ==========================================  ===========================  ===========================
   sign-off verdict                            FAIL (electrical, record)    PASS (30 passed)
   worst slew at ss (limit 1.5 ns)             3.053 ns (``scan_out[3]``)   1.446 ns (``u_table`` addr1)
   clk_core insertion at ss (own check)        2.714 to 3.427 ns            2.821 to 3.319 ns
   clk_core skew, both domains (own check)     0.713 ns                     0.498 ns
   sign-off's clock skew figure                not reported                 0.474 ns
   setup func at ss                            +0.130 ns                    +0.109 ns
   hold func at ff                             +0.078 ns                    +0.078 ns
   port skew on clk_core at ss (limit 0.5)     0.342 ns                     0.168 ns
   clock-pin slew at tt                        115.3 ps                     115.3 ps
   static IR drop at ss                        18.7 / 18.8 mV               18.7 / 18.8 mV (1.17%)
   standard-cell power at tt                   44.639 mW                    44.625 mW
   ==========================================  ===========================  ===========================

Setup at ss fell by 0.021 ns, on a ``u_tracker`` path (``slope_turn`` to
``operand_a[9]``) that the seven leaves launch or capture; no path was
analysed beyond the worst. The frozen check counts 6 cells added, 7
removed, 1 resized and 197 nets routed again against R30's routed
database of the variant ``mend``.

3 Own checks
============

The own table (``build/signoff/own_mend.txt``) reads::

   Check            Result  Seconds  Last line
   ---------------- ------ --------  ---------
   signoff          PASS       3205  SIGNOFF PASS hawkweed_csu_mend: 30 passed; ...
   power_tt         FAIL        575  SIGNOFF PARTIAL hawkweed_csu_mend_tt ... open: goals ...
   utilization      PASS         10  utilization: PASS
   clock_tree       PASS         64  clock_tree: PASS
   hold             PASS        176  hold: PASS
   fourstate        PASS          1  fourstate: PASS
   check-floorplan  PASS        110  check_floorplan: 51 passed, 0 failed
   scan             PASS        332  scan: PASS 40 of 40 chain shifts, 6607 flops, 331 s

The clock-tree check gives clk_core 2.821 to 3.319 ns (skew 0.498 ns over
5,965 sinks), clk_smp 2.831 to 3.273 ns (0.442 ns) and both domains
together 0.498 ns. Hold buffers take 410 um2 (0.07% of standard-cell area).
The row ``power_tt`` fails only on the power goal, which is listed in
``signoff/pending``::

   fail standard_cell_power_mw: 44.625 (at most 38.866)

4 Not checked
=============

The delay cells and pads were chosen from the arrivals of R30's database
(a listing of its sinks, run by hand and not committed). The edits of
``flow/mend_fix.tcl`` name cells of that database and stop the round on
any other. The two router markers are judged by sign-off's checks alone;
the non-default rule's spacing is not checked by them. The thread count of
the round (11) differs from make's default of 8.

5 Repeat at the hand-off commit
===============================

``make signoff NUM_CORES=11 SIGNOFF_CORES=12`` at commit ``8954d27``, whose
``make signoff`` is release 1.4's, found every flow stage up to date and
ran the sign-off, the power row at tt and the own checks again on the same
final database (65 min in all). The record check now compares the figures
with the rows of ``runs/signoff.csv`` and passes::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hawkweed_csu_mend: 31 passed; not applicable: rebuilt, levels, faults

Every own check gave the same result as above: power_tt FAIL on the power
goal alone, the other seven PASS (scan 40 of 40 shifts, 6,607 flops).
``make signoff`` therefore exits with an error while the power goal is
open.
