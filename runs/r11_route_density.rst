.. ============================================================================
.. r11_route_density.rst   Detailed routing against placement density
.. ============================================================================

=====================================
R11 Detailed routing and density
=====================================

1 Runs
======

R10's detailed routing did not converge (40,607, 22,592 and 21,390
violations in its first three iterations). Each variant below starts from a
copy of the R10 build at commit ``e8cef6f``, with global routing followed by
repair (``SKIP_INCREMENTAL_REPAIR`` no longer set) and detailed routing cut
after two or three iterations. Variants b and c placed the design again
with the padding given on the command line. Variants a and d were stopped
in global routing.

2 Diagnosis
===========

Every marker of R10 lies where logic stands, and the markers follow the
number of signal pins in a bin rather than its cell area. The count below
is over 20 x 20 um bins of the routed R10 database.

.. table:: R10 markers on met1 against pins per bin

   ===============  ======  ===============
   Signal pins      Bins    Markers per bin
   ===============  ======  ===============
   0 to 49          1,061   0.80
   50 to 99         1,826   4.74
   100 to 149       326     13.18
   150 to 199       6       22.00
   ===============  ======  ===============

The met1 shorts are between two signal wires, and no cell pin on met1 takes
part (the cells' pins are on li1). a222oi_1 cells, 0.4% of the cells, lie
under 9.1% of the markers, and a22oi_1 cells (4.9%) under 16.4%. The router
put 1.09 Mm of the 3.16 Mm of wire on met1, more than on met2. Signals may
not use met5, so met1 and met3 are the only horizontal layers, and the north
band carries up to 744 nets across one vertical cut (at x = 2,500 um, by
the nets' pin boxes on the variant b placement) on about 560 met3 tracks
and what met1 leaves free between pin accesses. The global router, whose
met1 capacity is only derated by 0.45, sees none of that crowding and
reports no overflow.

3 Results
=========

The variants and their results are listed below.

.. list-table:: Variants
   :header-rows: 1

   * - Variant
     - Change
     - Densest 100 um bins
     - Global routing
     - Violations after iterations 0 / 1 / 2
   * - R10
     - none
     - 40 to 59%
     - 0 overflow
     - 40,607 / 22,592 / 21,390
   * - a
     - met1 derated by 0.70
     - 40 to 59%
     - about 1,700 gcells over after 30 iterations, stopped
     - not run
   * - b
     - padding of 2 sites in global placement, 1 in detailed placement
     - 20 to 39%
     - 0 overflow, 19 antenna nets left
     - 33,233 / 14,011 / 12,193
   * - c
     - padding of 1 site in both
     - 30 to 49%
     - 0 overflow
     - 33,751 / not run / not run
   * - d
     - as b, met1 derated by 0.70
     - 20 to 39%
     - overflow left after 30 iterations, stopped
     - not run

Variant b was taken into the flow (``flow/place.mk``). Its wire grew from
3.16 to 3.69 Mm (1.38 Mm on met1), and repair after global routing
inserted 66 buffers and 3 hold buffers, its last line giving a worst slack
of 0.109 ns at the slow corner with global-route parasitics. At 12,193
violations after three iterations the router still does not converge, so
the flow now stops detailed routing after five iterations
(``flow/route.mk``) and leaves antenna repair after it out.

4 Open
======

Less crowding on met1 needs more horizontal room than the north band
gives at this density: moving horizontal demand to met3 (variants a and d)
overflows in global routing. The next candidates are a second east-west
corridor in the south band, which is mostly empty, and a floorplan review of
the band heights. Neither was tried. The effect of padding on timing was
read only at global routing.
