.. ============================================================================
.. r19_trunk_rule_faults.rst  Trunk-rule spacing faults of a new router session
.. ============================================================================

=======================================
R19: trunk-rule faults in a new session
=======================================

1 Symptom
=========

Any new OpenROAD session that reads the routed database of base (R17 and
R18) and runs ``detailed_route`` marks met3 spacing faults on the 94 trunk
and tap nets, which the flow's own routing ended without. The repair round
(``flow/eco.tcl``) therefore holds those nets as special nets while it
routes. R19 is the set of new-session trials on R18's databases that found
the cause. Each trial removed the fill, set the routing layers as the flow
does, ran an empty incremental global route and
``detailed_route -droute_end_iter 1`` with 4 threads.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1421.
   Viol/Layer         met3   met4
   Metal Spacing      1419      2

Every marker names one trunk net on both sides (a same-net fault), on 77 of
the 94 nets, led by ``clk_core_trunk_3_0_r1_clk`` (86).

2 Cause
=======

The trunk rule ``csu_clock_trunk`` is a block rule of 0.6 um width and
0.6 um spacing on met3 and met4, made once in ``flow/global_route.tcl``.
Its state is the same in the routing input, the routed database and the DEF
read back, as listed below.

.. table:: Trunk rule after each read

   ==============================  ==========  ==================  ==================  ====
   Source                          Rule        met3 width, space   met4 width, space   Nets
   ==============================  ==========  ==================  ==================  ====
   base/5_1_grt.odb (read_db)      block rule  600, 600            600, 600            94
   base/5_2_route.odb (read_db)    block rule  600, 600            600, 600            94
   base/6_final.def (read_def)     block rule  600, 600            600, 600            94
   ==============================  ==========  ==================  ==================  ====

The routing session drew the 94 nets 0.6 um wide and stored every met3 and
met4 path with the rule's width (a RULE opcode of 600 in the wire). The
detailed router of a new session reads the wire through its own database
reader, which passes over that opcode (``io::Parser::updateNetRouting`` of
the OpenROAD source, read upstream because the installed binary has no
source). Each path then has the layer's default width of 0.3 um, while the
net keeps the rule's 0.6 um spacing. The trunk runs on met3 as a staircase
between two tracks 0.68 um apart with a 0.6 um jog at each step. As drawn,
the runs and the jog are one polygon. Read at 0.3 um, the facing edges of
the two runs stand 0.38 um apart, under 0.6 um, at every step.

The first marker on ``clk_core_trunk_3_0_r1_clk`` is the box x 378.28 to
378.88 um, y 770.93 to 771.31 um, exactly the gap between the two runs as
read at 0.3 um. With the rule's spacing set to 0.39 um for one session the
count was 1,390, and at 0.38 um 38. The drawn metal is correct: sign-off's
routing check and the kit's DRC deck pass on R18. ``drt::check_drc``
without routing does not apply the rule's spacing and shows none of the
0.38 um faults.

3 Trials
========

The trials are listed below. "Patched" means that each widened met3 and
met4 segment of a rule net was led by a FIXED path with a rectangle of its
drawn box, so that the router reads the drawn width.

.. table:: New-session trials on R18's databases

   ==============================  =====================================  ============  ======
   Input                           Change before routing                  Iteration 0   End
   ==============================  =====================================  ============  ======
   eco/6_final.odb                 none                                   1,421         1,421
   eco/6_final.def, route.guide    none                                   1,421         1,421
   eco/6_final.odb                 rule wires patched, ROUTED             0             0
   eco/6_final.odb                 rule wires patched, FIXED              0             0
   eco/6_final.odb                 30 nets beside the trunk rerouted,     260           0
                                   rule wires patched, FIXED
   eco/6_final.odb                 the same 30 nets, no patch             1,687         31
   ==============================  =====================================  ============  ======

Without the patch the router cleared the faults only by rerouting 77 trunk
nets, and put new metal 0.455 um from the drawn trunk edge. With the FIXED
patch all 94 wires came back unchanged, and the nearest new metal was
0.685 um from the trunk.

4 Decision
==========

The fault is in the router's reading of the stored wire width, so it cannot
be mended in the project's scripts. The hold of the repair round and of the
qualification edit (``flow/eco_route.tcl``) stays: the rule nets become
special nets with their drawn shapes as fixed metal while the router runs,
and get their pins and wires back afterwards. The FIXED patch reached the
same result in the trials with the pins left connected, but it has not run
through ``make eco`` or sign-off, so the repair round of release 1.1 is kept
as it was signed off. In both forms the router spaces new wires from the
trunk by the layer's own rules and not by the rule's 0.6 um.

Not checked: the kit's DRC on the trials' results (none was written), and
an OpenROAD issue for this behaviour (none was found).
