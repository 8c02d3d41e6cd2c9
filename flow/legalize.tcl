# ============================================================================
# legalize.tcl           Padding and supplies ahead of legalization
# ============================================================================

# conb_1 next to some cells (o21ai_0, and3_1) breaks npc.2, so it gets one
# site of space on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Buffers from repair join the grid only through the stored connection rules.
global_connect
