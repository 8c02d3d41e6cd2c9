# ============================================================================
# global_place.tcl       Release 2.0: the timing-driven placement from a seed
# ============================================================================

# With CSU_SEED_ODB set, place_stitch.tcl has put every cell that has a
# namesake in release 1.2's final database where the namesake stands. ORFS
# always asks the placer for a centred initial placement, which would throw
# that start away, so here the placer's command drops that option and skips
# the initial placement instead.
if {[info exists ::env(CSU_SEED_ODB)] && $::env(CSU_SEED_ODB) ne ""
    && [info commands csu_global_placement] eq ""} {
  rename global_placement csu_global_placement
  proc global_placement {args} {
    set kept [lsearch -all -inline -not -exact $args -force_center_initial_place]
    puts "global_place: from the seeded start (-skip_initial_place)"
    csu_global_placement {*}$kept -skip_initial_place
  }
}
