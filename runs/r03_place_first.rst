.. ============================================================================
.. r03_place_first.rst     First placement at full size
.. ============================================================================

=====================================
R03 First placement at full size
=====================================

1 Run
=====

``make place`` through detailed placement at 4 threads, on the RTL of commit
``ddc4388`` (LANES = 3) with the R01c synthesis settings, the 46% outline
(die 4,995.6 x 1,000.96 um, core 4,975.36 x 979.20 um in 360 rows), the macro
row, scan replacement and stitching, and timing-driven global placement at a
target density of 0.50. Timing was read at ss (1.60 V, 100 C) on the placed
database with placement parasitics, the functional SDC (5% derates, 10% on
the SRAMs, 0.4 ns setup uncertainty on clk_core) and ideal clocks.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells (no taps)
     - 46,681
   * - clk_core WNS / TNS
     - -1.949 ns / -20.78 ns
   * - clk_smp worst slack
     - +7.87 ns
   * - clk_host worst slack
     - +6.86 ns
   * - Endpoints under 0 ns
     - 29, all in ``u_peak``

2 Cause
=======

Every failing endpoint was a CORDIC register. The worst path is given below.

.. code-block:: text

   u_peak.iteration[0]/Q                     0.902
   3 fan-out buffers (70 shift selects)      3.583
   mux4, mux2 (barrel shift)                 5.658
   35-bit add/subtract                      13.083   u_peak.cordic.x[33]/D
   required                                 11.134   slack -1.949

The variable shift by the iteration count and the 35-bit add were in one
cycle, and the count drives the selects of 70 shifter bits.

3 Fix
=====

The CORDIC now registers its shifted operands and the angle step in one
cycle and adds in the next (commit "Register the CORDIC's shifted operands
before the add"). An iteration takes two cycles and ``tracker_cycles`` grows
from 58 to 73 against the limit of 960. The other units had at least 0.5 ns
of slack except 26 endpoints of the tracker between 0 and 0.5 ns.

The layout picture of this run is ``r03_placed.png``: macros in grey-blue,
the lanes in red, orange and yellow, the center in blue, the peak unit in
violet, the tracker in magenta, the front end in green (south band), and the
flattened logic whose cells carry no unit name in grey.
