# ============================================================================
# global_route.tcl       Release 2.0: the released hook with its own balance
# ============================================================================

# The released hook (layer adjustments, the trunk rule on trunk, tap and
# first-stage nets, repair margins, the balance ahead of repair) is read as
# it stands; release 2.0's balance then replaces the released one's
# procedures, which the repair wrapper calls by name.
source $::env(CSU_FLOW_DIR)/global_route.tcl
source $::env(CSU_RELEASE2_DIR)/clock_balance.tcl
