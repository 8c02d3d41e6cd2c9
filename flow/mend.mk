# ============================================================================
# mend.mk                Placement setting of release 1.4
# ============================================================================

# Release 1.4 keeps release 1.1's outline (doc/floorplan.rst): the die of
# 4,999.28 x 1,000.96 um and its core of 4,979.04 x 979.20 um inside the
# 10.12 um (x) and 10.88 um (y) margins. The outline derived from release
# 1.4's own netlist would be 5,008.48 um wide, over the locked die area.
MEND_DIE_AREA  = 0 0 4999.28 1000.96
MEND_CORE_AREA = 10.12 10.88 4989.16 990.08

# Release 1.2's netlist, placed at the released density of 0.50, congests
# global routing at the ADC pins and by clk_core's tap 3, and the incremental
# routing after repair_design then stops (GRT-0232). At 0.45 the first
# global routing ends without overflow and the incremental routing passes
# (runs/r29_release14.rst).
MEND_PLACE_DENSITY = 0.45
