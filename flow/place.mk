# ============================================================================
# place.mk               Placement settings of hawkweed_csu
# ============================================================================

# Every cell is kept one site clear of its neighbours in detailed placement,
# and counts two sites wider on each side in global placement. Without that
# the densest logic packed up to 150 signal pins into 400 um2, and detailed
# routing was left with 21,390 violations after three iterations, most of
# them met1 shorts between signal wires. With it, 12,193 were left
# (runs/r11).
export PLACE_DENSITY                      = 0.50
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_ROUTABILITY_DRIVEN             = 0

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CSU_FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(CSU_FLOW_DIR)/pins.tcl
export PLACE_PINS_ARGS               = -exclude right:*
export PRE_RESIZE_TCL                = $(CSU_FLOW_DIR)/resize.tcl
export PRE_DETAIL_PLACE_TCL          = $(CSU_FLOW_DIR)/legalize.tcl
