# ============================================================================
# place_stitch.tcl       Release 2.0: first global placement, then the chains
# ============================================================================

# ORFS skips its first global placement when every pin is placed, and
# release 2.0's pins stand where release 1.2 has them from the floorplan
# on. scan_stitch.tcl orders the chains by location, so the placement that
# the released flow makes first is made here: without the pins (-skip_io),
# as the stock step makes it, and the chains are stitched on it as released.
# A first placement with the pins in place (trial T1) put parts of lanes 0
# and 2 in the south band; chains stitched there held them apart from the
# rest of their lanes, and lane 0 drew 1.1 mW more than in release 1.1.
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} {
  puts "place_stitch: $unplaced cells unplaced, global placement without pins first"
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    {*}[env_var_or_empty GLOBAL_PLACEMENT_ARGS]
}
source $::env(CSU_FLOW_DIR)/scan_stitch.tcl
