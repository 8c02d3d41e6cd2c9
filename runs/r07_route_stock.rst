.. ============================================================================
.. r07_route_stock.rst     Global routing of the stock tree
.. ============================================================================

=====================================
R07 Global routing of the stock tree
=====================================

1 Run
=====

``make do-grt`` on the clock-tree database of R06 (stock tree on the R05
placement), with the layer adjustments of ``flow/global_route.tcl`` and 8
threads. The run was made to learn whether the placement routes before the
balanced trunks were ready.

2 Result
========

Global routing ended with 67 gcell edges over capacity after 30 extra
iterations and stopped with GRT-0116 (13 min 27 s). The usage is low overall,
as the report below shows.

::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   met1      511430   143053     27.97%        0 /  0 /  0
   met2      522340   120559     23.08%        0 /  1 /  2
   met3      563565   147167     26.11%        2 /  0 / 61
   met4      355576    30592      8.60%        0 /  1 /  4
   Total    1952911   441371     22.60%        2 /  2 / 67

The gcells that stay over capacity lie along the top edge of ``sb2`` (y 579.6
to 586.5 um, x 2,573 to 2,746 um), where the read data pins ``dout1`` leave
the macro on met4 and the vertical capacity is 0 or 1. A second attempt with
``-allow_congestion`` passed global routing, and was stopped in detailed
routing to free the cores for R09 and R10.

3 Fix
=====

The flow now lets global routing end with overflow and leaves the repair
after global routing to the ECO stage, because the flow's incremental routing
stops on any overflow (GRT-0232 in R09). The cause at the macro top edge is
not removed yet.
