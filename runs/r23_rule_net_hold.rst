.. ============================================================================
.. r23_rule_net_hold.rst   Trunk-rule nets in incremental global routing
.. ============================================================================

=====================================================
R23: trunk-rule nets in incremental global routing
=====================================================

1 Question
==========

Release 1.2's edit routed the tap net ``clk_smp_tap_3_s_1_clk`` again, and
its first repair round ``clk_core_tap_3_n_3_clk`` and
``clk_smp_tap_3_s_0_clk``, each with ``[WARNING GRT-0273] Disabled NDR (to
reduce congestion)``, although no cell on them changed (R21 section 6).
The edit and the repair round hold the trunk-rule nets as special nets
only after ``global_route -end_incremental``, for detailed routing. R23
asks why incremental global routing takes up a net whose pins did not move,
and whether holding the nets earlier keeps them.

2 Cause, from the router's source
=================================

The public source of OpenROAD's global router was read (``GlobalRouter.cpp``
and ``fastroute/src/FastRoute.cpp`` of 2025; the installed build was not
compared with it line by line):

- ``GlobalRouter::updateDirtyRoutes``, which ``global_route
  -end_incremental`` calls, first routes the dirty nets (nets whose
  instances moved or whose pins were connected or disconnected). If the
  design then has overflow, a loop of up to 31 rounds collects every net
  that crosses an overflowed global-routing edge (``getCongestionNets``),
  destroys its wire and routes it again, whether its pins changed or not.
  Only supply nets are left out of that collection; special nets never
  enter the router's net list at all (``GlobalRouter::addNet`` skips them).
- Inside each of those routings, ``FastRouteCore::run`` drops the
  non-default rule of a net that crosses an overflowed edge when overflow
  stays after the set iterations (``applySoftNDR``, which prints GRT-0273),
  and starts the extra iterations again. The rule stays on the net in the
  database; only that routing ignores it.
- The database callbacks that mark nets dirty skip special nets, but a net
  that was in the router's lists when the session started stays in them
  when it becomes special later.

So the three nets were taken up because they crossed overflowed edges, not
because of anything on them, and routed without the rule. The rule widens
met3 and met4 only (``create_ndr ... -width {met3 *2 met4 *2}`` in
``flow/global_route.tcl``), so 0.14 um wires on met1 and met2 are within
it, and release 1.1's trunk-rule nets have them too (section 4).

3 Trials
========

Each trial ran ``flow/qualify.tcl`` of ``50d5eae`` with one change, on
release 1.1's final database of R20's build (``build/flow/results/.../eco
/6_final.odb``, the patch cells of R20), in a flow variant of its own at 4
threads, beside R22 (niced).

.. list-table:: Trials on the edit
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - e9
     - the 94 trunk-rule nets held as special nets (special first, then
       pins off and wire set aside) just before ``global_route
       -end_incremental``; stopped after global routing
     - GRT-0273 on ``clk_smp_tap_3_s_1_clk``, which lost its held state
       (1 of 94 changed); global routing 58 s
   * - e10
     - the 94 nets held just before ``global_route -start_incremental``,
       pins kept on the nets; stopped after global routing
     - no GRT-0273, 0 of 94 changed; global routing 13 s (R20's edit: 75 s)
   * - e11
     - as e10, pins taken off before detailed routing as the flow does,
       then the edit to its end
     - no GRT-0273; detailed routing to 0 violations; two antenna rounds
       (137 and 8 diodes), each routed to 0, and 0 antenna violations left;
       the 94 nets' wires equal release 1.1's shape for shape; 102 min at 4
       threads beside R22 (R20's edit: 65 min at 8 threads, two rounds of
       116 and 16 diodes)

Three more trials asked whether the same hold serves the repair round
(``flow/eco.tcl``), in which timing repair and legalization run inside the
incremental session, and whether the router's own option does the job.
They ran on R20's edit (``6_0_edit.odb``) with R20's extraction of it for
the round, or on release 1.1's database for the edit, and stopped after
global routing.

.. list-table:: Trials on the repair round and with -allow_congestion
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - e12
     - repair round 1: the 94 nets held as in e10 (pins kept) before
       ``global_route -start_incremental``
     - timing repair as in R20 (slow setup -18.343 to +0.132 ns, hold
       unchanged), then legalization stopped: ``DPL-0010 Blocked layers
       check failed (75)`` and ``DPL-0033``, on cells whose pins lie under
       the held nets' met1 and met2 wires, which the placer now reads as
       fixed special metal
   * - e13
     - repair round 1 unchanged but ``global_route -end_incremental
       -allow_congestion``
     - no GRT-0273; the round's own hold after global routing held all 94
       nets (R20: 92); ``GRT-0115 Global routing finished with
       congestion``: the overflow that the router's loop would have cleared
       is left to detailed routing
   * - e14
     - the edit unchanged but ``-allow_congestion`` as in e13
     - as e13: no GRT-0273, 94 held, GRT-0115
   * - e15
     - repair round 1: as e12, but only the met3 and met4 shapes and the
       vias from met3 to met4 of the 94 nets copied into their special
       wires before the session starts
     - timing repair as in R20; legalization passed; 259 nets rewired, as
       in R20; global routing 18 s (R20: 265 s), no GRT-0273, no GRT-0115,
       0 of 94 nets changed

The hold of e10 and e11, placed ahead of ``global_route -start_incremental``
and after the search for fill gaps, which reads the trunk-rule nets' cells:

.. code-block:: tcl

   foreach net [$block getNets] {
     if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
     if {[llength [$net getBTerms]]} continue
     hold_net_first_special $net   ;# hold_net of flow/eco_route.tcl with
     lappend ::held_nets $net      ;# setSpecial first and the pins kept
   }

4 Trunk-rule wires on met1 and met2
===================================

Shape lengths of the wires of the 94 trunk-rule nets, summed from the
databases of R20 and R21 (a dump of each wire's shapes, vias left out):

.. table:: Trunk-rule wires by layer and width

   ==========================  ==========  ==========  ==========  ==========
   Database                    met1 0.14   met2 0.14   met3 0.60   met4 0.60
   ==========================  ==========  ==========  ==========  ==========
   release 1.1 (eco)           1,539 um    2,669 um    31,566 um   22,422 um
   release 1.2 edit            1,599 um    3,427 um    31,425 um   21,684 um
   release 1.2 final           1,850 um    3,511 um    31,208 um   21,666 um
   ==========================  ==========  ==========  ==========  ==========

Between release 1.1 and release 1.2 only the three nets above differ. In
release 1.1 already, ``clk_core_tap_4_s_0_clk`` has 747 um of met2 and
``clk_core_tap_5_s_1_clk`` 254 um of met1 at 0.14 um. In release 1.2,
``clk_smp_tap_3_s_1_clk`` has 60 um of met1 and 762 um of met2,
``clk_core_tap_3_n_3_clk`` 203 and 297 um, and ``clk_smp_tap_3_s_0_clk``
187 and 60 um.

5 What changes, and what does not
=================================

- Release 1.2's database is unchanged: the flow still holds the nets after
  global routing. R22 rebuilds it with the scripts of ``50d5eae``.
- Holding the trunk-rule nets before ``global_route -start_incremental``
  is the next step: in ``flow/qualify.tcl`` as in e11, and in
  ``flow/eco.tcl`` with only the met3 and met4 shapes held until global
  routing ends (e15), then the whole wire and the pins taken off for
  detailed routing as now; e15 did not run detailed routing. ``-allow_congestion`` keeps the
  nets too, but leaves overflow to detailed routing, which e13 and e14 did
  not run. Any of these changes builds both releases' databases again.
- The trials judge routing only: no extraction, timing or sign-off ran on
  their databases.
