# ============================================================================
# cts.mk                 Clock tree settings of hawkweed_csu
# ============================================================================

# clk_core, clk_smp and clk_host get trunks of inverters to 2**LEVELS taps
# along the north band, with a repeater at least every CSU_TRUNK_REPEAT um.
# The trunk wires are mostly capacitance, so fewer and longer segments are
# faster: 1,200 um took the latest leaf 0.2 ns earlier than 1,000 (runs/r16).
# In a star (TRUNK_STAR) each tap has a branch of its own from the root, so
# the taps near the root arrive early, where a balanced binary trunk gave
# every tap the far taps' delay. Below each tap stand LOCAL_LEVELS stages of
# buffers (LOCAL_CELLS from the tap down) with at most LOCAL_FANOUT loads on
# the last, and one leaf driver for each cluster of at most LEAF_SIZE
# registers within LEAF_SPAN um: the clock gate's copy for gated registers,
# LEAF_CELL for free ones. A gate copy with 16 registers gives about 180 ps
# of clock-pin slew at tt, over the 150 ps limit.
export CSU_TRUNK_CELL     = sky130_fd_sc_hd__clkinv_16
export CSU_FEED_CELL      = sky130_fd_sc_hd__clkbuf_16
export CSU_LEAF_CELL      = sky130_fd_sc_hd__clkbuf_4
export CSU_LOCAL_CELLS    = sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_16
export CSU_TRUNK_LEVELS  ?= 3
export CSU_TRUNK_STAR    ?= 1
export CSU_TRUNK_REPEAT  ?= 1200
export CSU_LOCAL_LEVELS  ?= 2
export CSU_LOCAL_FANOUT  ?= 8
export CSU_LEAF_SIZE     ?= 8
export CSU_LEAF_SPAN     ?= 60

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(CSU_FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL           = $(CSU_FLOW_DIR)/post_cts.tcl

# Balancing (clock_balance.tcl): pads of CSU_PAD_CELL while a subtree is
# early by more than CSU_PAD_STEP ns, then smaller sizes, each kept while no
# leaf passes the target by more than CSU_BALANCE_TOLERANCE ns. On
# global-routing parasitics a node is made smaller only while its subtree is
# early by more than CSU_RESIZE_STEP ns.
export CSU_PAD_CELL          = sky130_fd_sc_hd__clkbuf_2
export CSU_PAD_STEP          ?= 0.15
export CSU_RESIZE_STEP       ?= 0.04
export CSU_BALANCE_TOLERANCE ?= 0.01

# Capacitance of the clock wires for the balance (pF/um), from R17's
# extraction of its clock nets at ss against their routed lengths
export CSU_CLOCK_CAP_MET3 = 1.56e-4
export CSU_CLOCK_CAP_MET4 = 1.92e-4
