# ============================================================================
# config.mk              ORFS settings of release 2.0 (flow variant release2)
# ============================================================================

# Release 2.0 implements release 1.2's function again with a clock structure
# designed for power (doc/releases.rst, section 9). It takes every setting
# of the released flow (flow/config.mk) and replaces only the hooks below;
# the released files are read, never changed.
include $(dir $(lastword $(MAKEFILE_LIST)))/../config.mk

export CSU_RELEASE2_DIR := $(CSU_FLOW_DIR)/release2

# Outline and pins come from release 1.2's final database through a file
# that the Makefile generates (CSU_FROZEN_FLOORPLAN), and the scan flops are
# replaced as released.
export PRE_FLOORPLAN_TCL  = $(CSU_RELEASE2_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(CSU_RELEASE2_DIR)/floorplan.tcl

# ORFS skips its first global placement when every pin is placed, so the
# hook after it places the cells before the chains are stitched.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CSU_RELEASE2_DIR)/place_stitch.tcl
# 1: the first placement with the pins in place (placement A of the trials)
export CSU_R2_FIRST_PLACE_PINS ?= 1
export PRE_GLOBAL_PLACE_TCL          = $(CSU_RELEASE2_DIR)/global_place.tcl

# The clock stage, its balance and the global-routing hook are the variant's
# own (cts.mk).
include $(CSU_RELEASE2_DIR)/cts.mk

# The routing step's antenna repair stopped trials T17 and T21 with
# GRT-0183, a router fault; release 2.0 routes without it and mends
# antennas after the repair round with the trunk-rule nets held
# (antenna.tcl, run by the Makefile).
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
