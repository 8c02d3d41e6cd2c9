.. ============================================================================
.. r20_release.rst         Release 1.2 run: peak qualification ECO
.. ============================================================================

=======================================
R20: release 1.2, peak qualification
=======================================

1 Run
=====

R20 ran in a clean clone with an empty build folder, in the steps listed
below. Release 1.1's stages are those of commit ``7641fca`` (synthesis to
the repair round); later commits change no input of those stages, which the
content stamps confirmed.

.. table:: Steps of R20

   ===============================================  ========================  =================================================
   Step                                             Commit                    Time
   ===============================================  ========================  =================================================
   ``make eco`` (release 1.1, synthesis to repair)  ``7641fca``               166 min, 8 threads
   ``make -j2 signoff``, release 1.1 part           ``0257cb8``               sign-off 61 min (6 jobs), own checks 10 min
   ``make -j2 signoff``, release 1.2 part           ``32e38bb``, ``461437f``  stopped, see section 2
   ``make qualify`` after the fixes                 ``0257cb8``               edit 65 min, repair round running
   release 1.2 sign-off and own checks              -                         not run
   ===============================================  ========================  =================================================

The release 1.1 database of R20 equals R18's: the repair round started and
ended at setup +0.115 / +3.685 ns and hold +0.406 / +0.053 ns (ss / ff),
rebuilt no net and changed no cell, and the whole sign-off gave
``SIGNOFF PASS hawkweed_csu: 31 passed; not applicable: rebuilt, levels,
faults`` with every figure equal to R18's (``runs/signoff.csv``). That run
also signs off the repair round as extended in ``f611b0a``, which R18 had
not judged. The own checks passed: utilization, clock tree (clk_core 2.907
to 3.367 ns, skew 0.460 ns), hold (0.06% hold cells), four-state,
floorplan 51 of 51 and scan.

2 First edits
=============

The first edit of R20 (``32e38bb``) ended in antenna repair:

.. code-block:: text

   [INFO GRT-0012] Found 41 antenna violations.
   Signal 11 received
    2# odb::dbInst::getBBox()
    3# grt::RepairAntennas::setDiodeLoc(...)

The edit had removed fill cells where the new cells went, and the antenna
diodes of the touched nets, inside the incremental global routing session.
The fill is now removed before the session opens, the gaps of fill are noted
beforehand, and the diodes stay (``461437f``).

The second edit routed to four violations that no iteration cleared, all
met1 shorts between the held tap net ``clk_core_tap_3_n_3_clk`` and two
patch nets at (2464.4, 695.1) um. The patch cells stood beside the tap
buffer, whose pins the held net covers with fixed metal. Gaps within 5 um of
a cell on a trunk-rule net, in its row and the rows beside it, are now left
out (2,380 of 97,107 gaps, ``0257cb8``). Trials on R18's database before
that had placed the new registers halfway between the bands, on the macro
pin edge (1,354 violations after five iterations); the registers now stand
at the median position of their unit's registers, the comparison beside
``mag_peak``, and no target inside the macro row or within 40 um of it.

3 Edit
======

The edit of commit ``0257cb8`` ran in 65 minutes at 8 threads. Its log
gives the steps below.

.. code-block:: text

   qualify: 97107 gaps of fill, 2380 of them beside cells of trunk-rule nets and not used
   qualify: 191 patch cells created
   qualify: 33 new registers: u_regs, u_sequencer
   qualify: _26351_ (sky130_fd_sc_hd__nand3_4) gated for 93 loads
   qualify: _28631_ (sky130_fd_sc_hd__and3_4) gated for 26 loads
   qualify: _26925_ (sky130_fd_sc_hd__and2_4) gated for 20 loads
   qualify: _26900_ (sky130_fd_sc_hd__nand2_2) gated for 28 loads
   qualify: 49 cells of the comparison placed beside mag_peak
   qualify: u_regs registers placed about (2328, 682) um
   qualify: u_sequencer registers placed about (2635, 840) um
   qualify: 228 cells placed in gaps that held 751 fill cells, largest distance from target 35.0 um
   qualify: 16 u_regs flops joined the chain ahead of u_regs.gain_tp\[30\]$_SDFFE_PN0P_
   qualify: 17 u_sequencer flops joined the chain ahead of u_writer.bank_applied\[0\]\[24\]$_DFFE_PP_
   qualify: 329 nets rewired, 228 cells added
   qualify: 93 nets with a non-default rule held as special nets
   qualify: detailed routing                     1850 s
   qualify: antenna repair round 1               2749 s
   qualify: antenna repair round 2               3817 s

The patch logic (``eco/qualify/patch.sv``, 191 cells as Yosys maps it)
holds the comparison, the next state of the 33 new registers and the
read-data terms joined ahead of ``u_host_bridge.rdata_held``. Four gates
(``or2_4``, ``and2b_4``) hold the commit step's two decodes and the two
decodes of the ``INTERVAL`` write enable with the weak flag, on the loads
that reach only the states or ``INTERVAL``. The new registers joined
existing leaves of their clocks (the register unit's gate copies and the
sequencer's free clk_core buffers), at most eight registers a leaf, and no
leaf was added. Detailed routing reached 0 violations at its eleventh
iteration, and two rounds of antenna repair added 132 diodes and routed
clean.

One trunk-rule net, ``clk_smp_tap_3_s_1_clk``, had no wire when the
router began, so it was not held and was routed again with its rule, and
antenna repair gave it a diode (its pins went from 3 to 4). The edit did
not touch it, and why the incremental global route dropped its wire was not
found.

The edit was checked by sign-off before the repair round
(``--only equiv,frozen,routing,antenna,slack,electrical,placement,grid,parasitics,clocks``
with ``-D stage=6_0_edit``). The results are listed below.

.. table:: Sign-off checks of the edit, before the repair round

   ===========  ======  ======================================================================
   Check        Result  Figures
   ===========  ======  ======================================================================
   equiv        pass    6 of 6 items, against the synthesis of the patched RTL
   frozen       pass    228 cells added, 0 removed, resized or moved, 1,450 nets rerouted;
                        clock trees unchanged but the 33 new registers
   routing      pass    0 router violations
   antenna      pass
   placement    pass    57,635 placed cells, 579,895 um2 (release 1.1: 57,275, 577,578 um2)
   grid         pass
   clocks       pass    port skew 0.23 ns at ss, clock-pin slew 132 ps at tt (release 1.1: 122 ps)
   slack        fail    setup -18.343 / -2.541 / +3.603 ns at ss / tt / ff in func, 84 endpoints
                        at ss; hold +0.406 / +0.168 / +0.051 ns func, +0.433 / +0.170 / +0.071
                        ns shift
   electrical   fail    567 pins over the slew limit at ss, worst 8.56 ns on a patch cell
                        output; 91 pins over the capacitance limit, worst 455 fF on
                        ``u_regs.peak_min[12]``
   ===========  ======  ======================================================================

The slack and slew misses come from the patch cells, which Yosys maps at
the smallest sizes without their loads, driving wires up to about 1 mm.
The repair round then ran on sign-off's extraction of the edit:

.. code-block:: text

   eco: start      slow  setup -18.343 ns, hold   0.406 ns
   eco: start endpoints below zero: setup 84, hold 0
   [INFO RSZ-0039] Resized 93 instances.
   [INFO RSZ-0038] Inserted 49 buffers in 94 nets.
   eco: repaired   slow  setup   0.132 ns, hold   0.406 ns
   eco: repaired   fast  setup   3.603 ns, hold   0.051 ns
   eco: repaired endpoints below zero: setup 0, hold 0
   eco: 259 nets rewired, 11 of them clock nets
   eco: 92 nets with a non-default rule held as special nets

The repaired figures are the round's own estimate, on placement parasitics
for the changed nets. Its routing reached 0 violations in 2,720 s, and three
rounds of antenna repair followed (5,029 s in all).

4 Sign-off
==========

``make signoff-qualify`` started release 1.2's whole sign-off on the final
database. The check lines that had ended when this record was written are
below (``build/signoff/own_qualify/run.log``).

.. code-block:: text

   PASS  lock, design, size, structure, bench, crossings, grid, equiv, antenna,
         coverage, macros, parasitics, corners, placement, frozen, exceptions,
         constrained, clocks, sdc, routing, power, mutants, gatesim, rtl, ir, lvs
   FAIL  electrical   11 of 19 items passed
         fail slew/func/ss_100C_1v60: 34 pins over; worst qualify_321/A1 5.668 ns (at most 1.5)
         fail capacitance/func/ss_100C_1v60: 4 pins over; worst _24056_/X 138.4 fF (at most 112.6)
         fail slew/func/tt_025C_1v80: 6 pins over; worst qualify_321/A1 3.972 ns (at most 1.5)
         fail slew/func/ff_n40C_1v95: 6 pins over; worst qualify_321/A1 2.742 ns (at most 1.5)
   FAIL  slack        35 of 36 items passed
         fail setup/func/ss_100C_1v60: -0.081447 ns (at least 0), u_buffer.u_sb3.sram/dout1[16]
              to u_buffer.u_sb3.rdata1[16]$_DFFE_PP_/D; 3 of 14457 endpoints miss, by 0.219 ns in all

The misses stand in ``signoff/pending``. The worst slew is on a patch net
that antenna repair gave diodes after the round's own repair, and the setup
miss is an SRAM read path of sb3 next to rerouted wires. The clock-tree
script on the final database with this run's ss SPEF gave clk_core 2.936 to
3.405 ns, skew 0.469 ns, clk_smp 3.052 to 3.367 ns, skew 0.315 ns, both
domains 0.469 ns (limits 3.5 and 0.6 ns), and the scan script 40 of 40 chain
shifts with 6,506 flops. Both ran beside the sign-off, not as part of the
own checks of ``make signoff-qualify``.

Release 1.1's whole sign-off of R20 passed as section 1 gives.

``runs/r20_routed.png`` is the final layout of release 1.2, with the cells
of the change in red.

5 Not run or not checked
========================

- The end of release 1.2's whole sign-off (DRC, goals and the record,
  which has no release 1.2 row in ``runs/signoff.csv``), its own checks as
  ``make signoff-qualify`` runs them, and its hand-off views.
- A single ``make -j2 signoff`` of both releases from a clean checkout to
  its end.
- A second repair round on the final database.
