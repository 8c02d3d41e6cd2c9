# ============================================================================
# cts.mk                 Clock structure of release 2.0
# ============================================================================

# The trunks, taps, trunk rule, clock muxes and clk_scan feed are built as
# released (flow/cts.mk's trunk settings stay in force). Below each tap:
#
#   tap - first stage - clock gate   - leaf buffers (1 or 2) - gated registers
#                     - second stage - leaf buffers (up to 8) - free registers
#
# A leaf cluster is bounded by its load (register clock pins and an estimate
# of its wire) and its span, not by a count, and its buffer is the smallest
# of CSU_R2_LEAF_CELLS whose load bound holds. A clock gate drives the leaf
# buffers of up to CSU_R2_GATE_LEAVES neighbouring clusters, within
# CSU_R2_GATE_LOAD fF, so that its delay at ss stays near a second-stage
# buffer's (section 13 of the plan: about 0.63 ns into 90 fF, 0.38 into
# 26 fF). Loads are in fF, spans in um. A clkbuf_8 leaf of 20 registers
# that the estimate put under 60 fF reached 150.9 ps at tt on global-routing
# parasitics (trial T4), so clkbuf_8 takes leaves of up to 45 fF.
export CSU_R2_LEAF_LOAD    ?= 100
export CSU_R2_LEAF_SPAN    ?= 150
export CSU_R2_LEAF_CELLS   ?= sky130_fd_sc_hd__clkbuf_8 45 sky130_fd_sc_hd__clkbuf_16 1000
# At most CSU_R2_LEAF_COUNT registers a leaf (0: any). In trial T17 one
# clkbuf_16 leaf of 36 registers, within 100 fF by the estimate, reached
# 143.8 ps at tt on global-routing parasitics; every other leaf had 27 or
# fewer and stayed within 0.197 ns at ss.
export CSU_R2_LEAF_COUNT   ?= 30
export CSU_R2_GATE_LEAVES  ?= 2
export CSU_R2_GATE_LOAD    ?= 30
export CSU_R2_GATE_SPAN    ?= 80
export CSU_R2_STAGE_CELL   ?= sky130_fd_sc_hd__clkbuf_16
export CSU_R2_STAGE_FANOUT ?= 8
export CSU_R2_STAGE_SPAN   ?= 250
# Wire estimate of a cluster: its half perimeter plus CSU_R2_WIRE_SPREAD
# times the square root of (pins x box area), at CSU_R2_WIRE_CAP fF/um.
# On release 1.2's 1,475 leaf nets (R22's extraction at tt) the wire held
# 0.130 fF for each um of that estimate.
export CSU_R2_WIRE_CAP     ?= 0.13
export CSU_R2_WIRE_SPREAD  ?= 0.5
# The placement balance makes a leaf smaller only while its output slew at
# ss stays within CSU_R2_LEAF_SLEW (ns), and on global-routing parasitics a
# leaf whose slowest clock pin at ss exceeds CSU_R2_LEAF_SLEW_ROUTED is made
# larger. Slew at ss was 1.53 times that at tt on these leaves (trial T8),
# so 0.20 ns at ss is about 131 ps at tt.
export CSU_R2_LEAF_SLEW        ?= 0.17
export CSU_R2_LEAF_SLEW_ROUTED ?= 0.20
# Share of the way from its tap to the centre of its loads at which each
# first-stage buffer stands (0: beside the tap, as released)
export CSU_R2_FIRST_PULL ?= 0
# Levels of first-stage buffers below each tap and band (the released
# flow/cts.mk has two, and its setting is read first)
export CSU_R2_LOCAL_LEVELS ?= 1
export CSU_LOCAL_LEVELS     = $(CSU_R2_LOCAL_LEVELS)

export PRE_CTS_TCL          = $(CSU_RELEASE2_DIR)/clock_tree.tcl
export POST_CTS_TCL         = $(CSU_RELEASE2_DIR)/post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(CSU_RELEASE2_DIR)/global_route.tcl
