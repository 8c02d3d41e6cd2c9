.. ============================================================================
.. README.rst              Run table of hawkweed_csu
.. ============================================================================

=====================================
Hawkweed-CSU runs
=====================================

Every run that decided something is listed below, with its record. Slack is
the worst setup slack of clk_core at ss (1.60 V, 100 C) with placement
parasitics and ideal clocks, except R06, which has propagated clocks. Overflow
and DRC need routing, which no run has reached yet. Cell area excludes the macros
(1,804,117 um2).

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
