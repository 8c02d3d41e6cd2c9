# ============================================================================
# tapcell.tcl            Rows cut at the macro halos, well taps
# ============================================================================

# Rows within the halo of a macro are removed, so the halo keeps every cell,
# tap and repair buffer away from the macro edge.
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(CSU_HALO) \
  -halo_width_y $::env(CSU_HALO)
