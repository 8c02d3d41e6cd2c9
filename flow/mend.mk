# ============================================================================
# mend.mk                Placement setting of release 1.4
# ============================================================================

# Release 1.2's netlist, placed at the released density of 0.50, congests
# global routing at the ADC pins and by clk_core's tap 3, and the incremental
# routing after repair_design then stops (GRT-0232). At 0.45 the first
# global routing ends without overflow and the incremental routing passes
# (runs/r29_release14.rst).
MEND_PLACE_DENSITY = 0.45
