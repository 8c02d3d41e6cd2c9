.. ============================================================================
.. r04_place_untimed.rst   Placement without timing-driven mode
.. ============================================================================

=====================================
R04 Placement without timing drive
=====================================

1 Run
=====

The same flow as R03 at 6 threads, on the RTL with the two-cycle CORDIC,
with four changes to the placement settings: global placement not timing
driven (``GPL_TIMING_DRIVEN = 0``), a target density of 0.60, fences that
keep each macro's read-capture registers within 40 um of its data pins, and
the scan enable and scan mode opened for buffering in ``repair_design``
(``flow/resize.tcl``). Timing was read as in R03.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - R03
     - R04
   * - clk_core WNS
     - -1.949 ns
     - -3.997 ns
   * - clk_core TNS
     - -20.78 ns
     - -544.98 ns
   * - Endpoints under 0 ns
     - 29 (peak)
     - 410 (tracker 307, lanes 65, center 25, peak 13)

2 Cause
=======

The worst paths run from the tracker's sequence state (``step``,
``slope_turn``) through its operand selects into the shared multiplier's
operand registers and the state sums. Without timing drive the placer
spread the tracker and the lanes' multiplier trees for density alone, and
the select nets became long. The peak unit's remaining misses are of the
same kind. The RTL of these paths had 0 to 0.5 ns of slack in R03.

3 Decision
==========

Timing-driven global placement stays on, at a density of 0.50 (R05). The
capture fences and the scan-enable buffering are kept, because the plan
needs the capture registers next to the macros and the enable reaches every
scan flop.
