# ============================================================================
# cts.mk                 Clock tree settings of hawkweed_csu
# ============================================================================

# clk_core, clk_smp and clk_host get balanced trunks of inverters with
# 2**LEVELS taps and a repeater at least every CSU_TRUNK_REPEAT um
# (doc/floorplan.rst). Clock gates are copied for each cluster of at most
# CSU_GATE_CLUSTER registers within CSU_GATE_SPAN um, and the tree builder
# groups leaves as CSU_LEAF_SIZE and CSU_LEAF_DIAMETER say. Clusters of 16
# keep the clock-pin slew at tt under 150 ps where 24 left 3,000 pins over
# it (runs/r08).
export CSU_TRUNK_CELL     = sky130_fd_sc_hd__clkinv_16
export CSU_FEED_CELL      = sky130_fd_sc_hd__clkbuf_16
export CSU_TRUNK_LEVELS  ?= 2
export CSU_TRUNK_REPEAT  ?= 1000
export CSU_GATE_CLUSTER  ?= 16
export CSU_GATE_SPAN     ?= 60
export CSU_LEAF_SIZE     ?= 16
export CSU_LEAF_DIAMETER ?= 100

# clk_host has few registers and a shallow tree, so in shift mode, where
# clk_scan drives all three trees, its registers came 1.59 ns before the
# mean arrival and missed the port skew and the host outputs' hold (R13).
# A chain of feed cells ahead of its trunk delays it towards clk_core.
export CSU_DELAY_CELLS_clk_host ?= 5

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(CSU_FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL           = $(CSU_FLOW_DIR)/post_cts.tcl
