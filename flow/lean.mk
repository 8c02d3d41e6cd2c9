# ============================================================================
# lean.mk                ORFS settings of release 1.5 (flow variant lean)
# ============================================================================

# Release 1.5 is release 1.4's function and placement with release 2.0's
# clock structure (doc/releases.rst, section 11). It takes every released
# setting (flow/config.mk) and replaces hooks only; no released script is
# changed. The Makefile starts it from release 1.4's placed database
# (variant mend, whose outline and density it passes on make's command
# line), so synthesis, floorplan, pins and placement are release 1.4's.
include $(dir $(lastword $(MAKEFILE_LIST)))/config.mk

export CSU_RELEASE2_DIR := $(CSU_FLOW_DIR)/release2

# Clock stage and its balance: clock gates above the leaves, one level of
# first stages, leaves bounded by load (flow/release2/cts.mk).
include $(CSU_RELEASE2_DIR)/cts.mk

# Global routing: release 1.4's hook (the released one with 70% of met1's
# tracks) with release 2.0's balance, and a diode beside every load of a
# trunk-rule net ahead of it (flow/lean_global_route.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(CSU_FLOW_DIR)/lean_global_route.tcl
