# ============================================================================
# route.mk               Routing settings of hawkweed_csu
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(CSU_FLOW_DIR)/global_route.tcl

# The congestion report is written every five of the router's iterations,
# and the run goes on with any overflow left so that its map can be read.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 \
                           -verbose -allow_congestion

# Detailed routing does not converge on this floorplan: the north band
# carries up to 744 nets across one vertical cut on met1 and met3, and
# the violations fall from 33,233 to 14,011 in the first two iterations and
# slowly after that (runs/r11). The router stops after five iterations so
# that a run ends in a bounded time, and the sign-off run reports what is
# left. Antenna repair after detailed routing is left out for the same
# reason, since each round routes the whole design again.
export DETAILED_ROUTE_END_ITERATION = 4
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
