.. ============================================================================
.. r01_synth_settings.rst  First synthesis: settings and lane count
.. ============================================================================

=======================================
R01 First synthesis and the lane count
=======================================

1 Runs
======

Three ORFS synthesis runs (``make synth``, yosys 0.69, sky130hd) were made on
the full RTL. The first used the area script with an empty adder map, the
settings that suit a design whose wide adders yosys infers itself. The
design's multipliers are written as Booth encoders with carry-save trees, so
that setting broke every full adder of the trees into gates.

.. list-table:: Synthesis results
   :header-rows: 1

   * - Run
     - LANES
     - ADDER_MAP_FILE
     - ABC script
     - Cells
     - Area (um2, with macros)
     - Cells of one lane
   * - R01a
     - 4
     - empty
     - area (ABC_AREA = 1)
     - 95,407
     - 2,382,173
     - 12,793
   * - R01b
     - 3
     - empty
     - area (ABC_AREA = 1)
     - 87,678
     - 2,312,867
     - not read
   * - R01c
     - 3
     - platform default
     - speed (ABC_AREA = 0)
     - 44,661
     - 2,240,866
     - 6,110

With the platform's adder map, ``extract_fa`` maps the compressor trees onto
``sky130_fd_sc_hd__fa`` cells, and the final adders are the hand-written
Kogge-Stone trees, so the map costs no speed. Unit runs of the lane and center
alone on this setting met 12.5 ns at ss with 1.4 to 2.3 ns to spare.

2 Lane count
============

At R01c settings one lane is about 6,000 cells. Four lanes give about 50,700
cells before scan and repair, three give 44,661. Placement added 4.5% (R03:
46,681 placed cells without taps), and the estimate for the growth through
the clock tree and hold repair is a further 5 to 10%. Three lanes therefore
come nearest the planned 38,000 placed cells, and ``LANES = 3`` is the design's
value. The bench passes at 3 lanes (``chirp_cycles`` 4178, ``tracker_cycles``
58, no drops, run of commit ``ddc4388``).
