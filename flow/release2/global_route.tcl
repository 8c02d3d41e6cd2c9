# ============================================================================
# global_route.tcl       Release 2.0: the released hook with its own balance
# ============================================================================

# The released hook (layer adjustments, the trunk rule on trunk, tap and
# first-stage nets, repair margins, the balance ahead of repair) is read as
# it stands; release 2.0's balance then replaces the released one's
# procedures, which the repair wrapper calls by name.
source $::env(CSU_FLOW_DIR)/global_route.tcl
source $::env(CSU_RELEASE2_DIR)/clock_balance.tcl

# Antenna repair after global routing stopped two trials (T9, T10) with
# GRT-0183, heap underflow in 3D maze routing while the repaired nets were
# routed again, each time on a trunk-rule net below a tap; it is an open
# fault of the router's incremental maze routing after antenna repair
# (OpenROAD issues 10156 and 10273; recovery merged after this release of
# the tools). Here global routing ends without antenna repair; the flow's
# repair after detailed routing (MAX_REPAIR_ANTENNAS_ITER_DRT) and the
# repair round still mend antennas, but this has not run on release 2.0.
set ::env(MAX_REPAIR_ANTENNAS_ITER_GRT) ""

# Layer adjustments of release 2.0 where they differ from the released ones
# (CSU_R2_GRT_ADJUST: layer and adjustment pairs; empty keeps the released).
if {[info exists ::env(CSU_R2_GRT_ADJUST)] && $::env(CSU_R2_GRT_ADJUST) ne ""} {
  foreach {layer adjustment} $::env(CSU_R2_GRT_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  puts "global_route: layer adjustments $::env(CSU_R2_GRT_ADJUST)"
}
