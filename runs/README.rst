.. ============================================================================
.. README.rst              Run table of hawkweed_csu
.. ============================================================================

=====================================
Hawkweed-CSU runs
=====================================

Every run that decided something is listed below, with its record. Slack is
the worst setup slack of clk_core at ss (1.60 V, 100 C) with placement
parasitics and ideal clocks up to R05, and with propagated clocks from R06 on.
Hold is the worst hold slack that the flow reports at the corners named.
Overflow is the global router's final count of tracks over capacity, and DRC
the detailed router's violations. Cell area excludes the macros (1,804,117
um2). ``runs/signoff.csv`` holds the figures that ``signoff run --record``
wrote for the last recorded runs (R18 for release 1.1, R21 for release
1.2, R25 for release 1.3, R31 for release 1.4, R33 for release 1.5).

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - Cells
     - Cell area (um2)
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
   * - R01a
     - r01_synth_settings
     - synthesis (LANES 4, no adder map)
     - 95,407
     - 578,056
     - not run
     - not run
     - not run
     - not run
     - not run
   * - R01b
     - r01_synth_settings
     - synthesis (LANES 3, no adder map)
     - 87,678
     - 508,750
     - not run
     - not run
     - not run
     - not run
     - not run
   * - R01c
     - r01_synth_settings
     - synthesis (LANES 3, adder map)
     - 44,661
     - 436,749
     - not run
     - not run
     - not run
     - not run
     - not run
   * - R03
     - r03_place_first
     - detailed placement
     - 46,681
     - not read
     - -1.949
     - -20.78
     - not run
     - not run
     - not run
   * - R04
     - r04_place_untimed
     - detailed placement
     - not read
     - not read
     - -3.997
     - -544.98
     - not run
     - not run
     - not run
   * - R05
     - r05_place_timed
     - detailed placement
     - 49,552
     - 438,573 (synthesized)
     - +0.269
     - 0
     - not run
     - not run
     - not run
   * - R06
     - r06_cts_stock
     - clock tree (stock)
     - not read
     - not read
     - -0.610
     - -0.610
     - +0.161 ss, +0.050 ff
     - not run
     - not run
   * - R07
     - r07_route_stock
     - global routing (stock tree)
     - not read
     - not read
     - as R06
     - as R06
     - as R06
     - 67
     - not run
   * - R08
     - r08_cts_trunk
     - clock tree (balanced trunks, 17 variants)
     - not read
     - not read
     - +0.17 (variant l, flow)
     - 0
     - +0.05 (flow margin)
     - not run
     - not run
   * - R09
     - r07_route_stock
     - global routing (balanced trunks on R05)
     - not read
     - not read
     - as R08
     - as R08
     - as R08
     - 41
     - not run
   * - R10
     - r10_release
     - GDS (detailed routing cut at 2 iterations)
     - 49,588 placed
     - 545,164 routed
     - -2.606 (sign-off)
     - -44.36
     - -0.548 ss, -0.440 tt, -0.328 ff (sign-off)
     - 0
     - 20,851
   * - R11
     - r11_route_density
     - detailed routing, three iterations (padding 2 and 1 sites)
     - not read
     - not read
     - +0.109 (flow, global route)
     - not read
     - not read
     - 0
     - 12,193
   * - R12
     - r12_cts_local
     - clock tree (8 variants on the R10 placement)
     - not read
     - not read
     - +0.12 to +0.21 (flow)
     - not read
     - +0.05 (flow margin)
     - not run
     - not run
   * - R13
     - r13_signoff_clean
     - GDS and whole sign-off (make signoff from a clean checkout, routing stopped after 5 iterations)
     - 57,108 placed
     - 562,287
     - -0.118 (sign-off)
     - -0.333
     - +0.032 ff func; -0.445 ss shift (sign-off)
     - 0
     - 246 (235 in sign-off)
   * - R14
     - r14_route_clean
     - GDS and whole sign-off (R13 placement, flow of f3f83ab from the clock trees)
     - 56,865 placed
     - 579,259
     - -0.056 (sign-off)
     - -0.123
     - +0.021 ff func, +0.032 ff shift (sign-off)
     - 0
     - 0
   * - R15
     - r15_eco
     - ECO round on R14's routed database and sign-off of six groups
     - 56,892 placed
     - not read
     - +0.011 (sign-off)
     - 0
     - +0.051 ff func, +0.067 ff shift (sign-off)
     - not run
     - 0
   * - R16
     - r16_clock_structured
     - clock stage (structured local trees, 14 variants on R14's placement, estimate)
     - not read
     - not read
     - +0.15 (flow, T1F8)
     - 0.00 (flow)
     - +0.05 (flow margin)
     - not run
     - not run
   * - R17
     - r17_release
     - release run: GDS, ECO stage, whole sign-off and own checks (structured clock trees)
     - 57,024 placed
     - 577,374
     - +0.198 (sign-off)
     - 0
     - +0.076 ff func, +0.086 ff shift (sign-off)
     - 0
     - 0
   * - R18
     - r18_release
     - release run from the clock stage on R17's placement: clock balance on the clock wires' own capacitance, GDS, ECO stage, whole sign-off and own checks
     - 57,275 placed
     - 577,578
     - +0.115 (sign-off)
     - 0
     - +0.053 ff func, +0.079 ff shift (sign-off)
     - 0
     - 0
   * - R19
     - r19_trunk_rule_faults
     - new router sessions on R18's databases: cause of the 1,421 trunk-rule spacing faults (the router reads stored paths at the layer's default width)
     - 57,275 placed
     - 577,578
     - -
     - -
     - -
     - -
     - 1,421 without the patch, 0 with it
   * - R20
     - r20_release
     - release 1.1 rebuilt in a clean clone and signed off again (SIGNOFF PASS, own checks pass); release 1.2 built through its repair round, setup -0.081 ns at ss on 3 endpoints and 34 slew pins left, whole sign-off not finished
     - 57,275 placed (1.1); 57,635 placed after the edit (1.2)
     - 577,578 (1.1); 579,895 (1.2 edit)
     - +0.115 (1.1, sign-off); -0.081 (1.2 final, sign-off)
     - 0 (1.1)
     - +0.053 ff func, +0.079 ff shift (1.1); +0.051 ff func (1.2 edit)
     - 0
     - 0
   * - R21
     - r21_release
     - release 1.2: second repair round on R20's first, whole sign-off (SIGNOFF PASS, own checks pass), views built and read back
     - 57,740 placed (1.2)
     - 581,562 (1.2)
     - +0.031 (1.2, sign-off)
     - 0 (1.2)
     - +0.052 ff func, +0.077 ff shift (1.2)
     - 0
     - 0
   * - R23
     - r23_rule_net_hold
     - trials of release 1.2's edit on R20's build: trunk-rule nets held before incremental global routing (e11 to fill; not in the flow)
     - not counted
     - not counted
     - not run
     - not run
     - not run
     - not reported (GRT-0273 on 0 nets)
     - 0 (e11)
   * - R22
     - r22_clean_signoff
     - both releases from a clean clone of 50d5eae through make (two calls): SIGNOFF PASS for both, own checks pass on both, release 1.2's views built and read back; figures equal to R18 and R21
     - 57,275 (1.1), 57,740 (1.2) placed
     - 577,578 (1.1), 581,562 (1.2)
     - +0.115 (1.1), +0.031 (1.2), sign-off
     - 0
     - +0.053 ff func, +0.079 ff shift (1.1); +0.052, +0.077 (1.2)
     - 0
     - 0
   * - R24
     - r24_handoff_sdc
     - release 1.2's hand-off constraints written stand-alone, one per mode and corner, and read back by OpenSTA on the netlist: worst setup and hold equal to sign-off's to 0.000001 ns; no flow stage
     - not counted
     - not counted
     - +0.031 (1.2, read-back)
     - not run
     - +0.052 ff func, +0.077 ff shift (1.2, read-back)
     - not run
     - not run
   * - R25
     - r25_power
     - release 1.3 power stage on R22's release 1.2 (make power), repair round, GDS, sign-off (FAIL on the listed power goal and the missing record row only), own checks pass, views built and read back; standard cells 42.610 mW against 43.184 mW
     - 58,106 placed (366 diodes added)
     - 574,303
     - +0.125 (sign-off)
     - 0
     - +0.052 ff func, +0.073 ff shift (sign-off)
     - not reported
     - 0
   * - R26
     - r26_clean_signoff
     - all three releases from a clean clone of f6617dd through make -j3 signoff: releases 1.1 and 1.2 SIGNOFF PASS with the lock check, 99 of 99 figures each equal to R22's, own checks pass; release 1.3 built as R25, SIGNOFF OPEN (listed power goal only), 100 of 100 figures equal to R25's, own checks pass, views built and read back (PASS)
     - 57,275 (1.1), 57,740 (1.2) placed
     - 577,578 (1.1), 581,562 (1.2)
     - +0.115 (1.1), +0.031 (1.2), sign-off
     - 0
     - +0.053 ff func, +0.079 ff shift (1.1); +0.052, +0.077 (1.2)
     - not reported
     - 0
   * - R27 T4
     - r27_release2
     - release 2.0 trial through global routing on placement A: gates of up to three leaves; calibrated power 39.372 mW, goal missed by 0.506 mW; insertion 3.414 ns and clock-pin slew 150.9 ps over release 1.2's
     - 52,726 without taps and diodes
     - 560,561
     - -0.181 (global-routing estimate)
     - not reported
     - +0.057 ff func, +0.081 ff shift (estimate)
     - 0
     - not run
   * - R27 T8
     - r27_release2
     - release 2.0 trial through global routing on placement A: gates of up to two leaves, leaves kept within a slew by the balance; calibrated power 39.693 mW, goal missed by 0.827 mW; clock-pin slew 152.6 ps at tt; insertion 3.263 ns, skew 0.390 ns
     - 52,686 without taps and diodes
     - 560,302
     - +0.001 (global-routing estimate)
     - not reported
     - +0.060 ff func, +0.070 ff shift (estimate)
     - 0
     - not run
   * - R28 T17
     - r28_release2_trials
     - release 2.0 trial through global routing on placement A, the committed structure; calibrated power 39.742 mW, goal missed by 0.876 mW; insertion 3.252 ns, skew 0.379 ns; clock-pin slew 143.8 ps at tt (one leaf of 36 registers); detailed routing reached 0 violations, then antenna repair stopped on GRT-0183
     - 52,711 without taps and diodes
     - 561,116
     - +0.140 (global-routing estimate)
     - not reported
     - +0.065 ff func, +0.081 ff shift (estimate)
     - 0
     - 0 before antenna repair; no database written
   * - R28 T21
     - r28_release2_trials
     - release 2.0 trial through global routing on placement A: T17 with at most 30 registers a leaf; calibrated power 39.759 mW, goal missed by 0.893 mW; insertion 3.352 ns, skew 0.476 ns, clock-pin slew 130.4 ps at tt
     - 52,731 without taps and diodes
     - 561,783
     - +0.275 (global-routing estimate)
     - not reported
     - +0.074 ff func, +0.081 ff shift (estimate)
     - 0
     - 0 after detailed routing (T21n); one net over the antenna ratio after five antenna rounds
   * - R28 T21n
     - r28_release2_trials
     - T21 routed without antenna repair in the routing step, the released repair round, five antenna rounds with trunk-rule nets held; sign-off FAIL: 27 passed, failed antenna (24 nets), electrical (23 diode pins over slew), record (trial, no row), open goals (39.835 mW); every own check passes
     - 56,896 placed
     - 572,205
     - +0.417 (sign-off)
     - 0
     - +0.052 ff func, +0.052 ff shift (sign-off)
     - 0
     - 0 (drc, routing); 24 antenna nets
   * - R29
     - r29_release14
     - release 1.4 (mends) as a new run of the released flow at density 0.50: global routing stopped with GRT-0232 in the incremental routing after repair_design
     - 48,580 synthesized
     - not reported
     - not reported
     - not reported
     - not reported
     - 73 (first global routing)
     - not run
   * - R29 T2
     - r29_release14
     - R29 at density 0.45 (T1, routability-driven placement, stopped in its incremental routing); routed in a trial folder, five antenna rounds; sign-off subset before the repair round: antenna (1 net) and electrical (2 u_table pins over capacitance) failed, timing, clocks, routing, grid, power passed; IR at ss 18.6 mV (1.17%); die 5,013,300 um2 over the locked outline; repair round stopped (segmentation fault); 45.048 mW of standard cells at tt
     - not reported
     - not reported
     - +0.168 (sign-off subset)
     - not reported
     - +0.073 ff func, +0.073 ff shift (sign-off subset)
     - 0
     - 0 (router); 1 antenna net
   * - R30
     - r30_release14
     - release 1.4 in release 1.1's outline (``make signoff-mend``): density 0.45 overflowed global routing by 154 at the ADC pins; with 70% of met1's tracks 0 overflow, detailed routing 0 violations, repair round with three antenna rounds (diode names kept apart); sign-off FAIL: 29 passed, failed electrical (``scan_out[3]`` slew 3.053 ns) and record (no row); own clock_tree fails (clk_core skew 0.713 ns); IR at ss 1.17%; 44.639 mW of standard cells at tt
     - 58,918 placed
     - 589,580
     - +0.130 (sign-off)
     - 0
     - +0.078 ff func, +0.078 ff shift (sign-off)
     - 0
     - 0 (drc, routing, antenna)
   * - R31
     - r31_release14
     - release 1.4's second repair round (``make mend-fix``): three buffers on ``scan_out[3]``, seven clk_core balance pads out, four early sinks delayed; sign-off PASS (30 passed, record written); own checks pass but power_tt (goal open); clk_core skew 0.498 ns; IR at ss 1.17%; 44.625 mW of standard cells at tt
     - 58,917 placed
     - 589,605
     - +0.109 (sign-off)
     - 0
     - +0.078 ff func, +0.078 ff shift (sign-off)
     - 0
     - 0 (drc, routing, antenna); 2 router markers against a non-default rule's spacing
   * - R32
     - r32_access_time
     - register port access times of release 1.4's RTL at 3 and 4 lanes (``make access``): history read behind a peak search 14 clk_host cycles (wait 12) at 3 lanes, 17 (wait 16) at 4; next request at the fourth edge after ``host_ack``; 5 lanes do not work (peak search does not end)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - R33
     - r33_release15
     - release 1.5 (``make lean``, ``make lean-fix``): release 1.4's placement with release 2.0's clock structure and diodes on the trunk-rule loads; global routing 0 overflow with met1 and met3 at 75% and 95%; repair round with ``scan_out[3]`` buffered; second round sizes one clk_smp stage up (skew over both domains 0.635 to 0.543 ns); sign-off PASS (30 passed, record written); own checks pass but power_tt (goal open); 39.573 mW of standard cells at tt
     - 57,953 placed
     - 572,992
     - +0.133 (sign-off)
     - 0
     - +0.062 ff func, +0.074 ff shift (sign-off)
     - 0
     - 0 (drc, routing, antenna)
