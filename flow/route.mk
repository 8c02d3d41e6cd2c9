# ============================================================================
# route.mk               Routing settings of hawkweed_csu
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(CSU_FLOW_DIR)/global_route.tcl

# The congestion report is written every five of the router's iterations,
# and the run goes on with any overflow left so that its map can be read.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 \
                           -verbose -allow_congestion

# Detailed routing took five iterations to fall from 33,233 violations to
# 246 (runs/r13). The router stops after at most 30 iterations, so that a
# run ends in a bounded time, and the sign-off run reports what is left.
export DETAILED_ROUTE_END_ITERATION = 29
