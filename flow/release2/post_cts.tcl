# ============================================================================
# post_cts.tcl           Release 2.0: balancing, port budgets, timing repair
# ============================================================================

# As the released post_cts.tcl, with release 2.0's balance, which sees the
# leaf buffers below each clock gate.
set ::clock_tree_built 1
read_sdc $::env(CSU_SDC_FILE)
estimate_parasitics -placement

source $::env(CSU_RELEASE2_DIR)/clock_balance.tcl
csu_balance::run placement 1

source $::env(CSU_FLOW_DIR)/legalize.tcl
detailed_placement
read_sdc $::env(CSU_SDC_FILE)
estimate_parasitics -placement

repair_design_helper
repair_timing_helper

source $::env(CSU_FLOW_DIR)/legalize.tcl
detailed_placement
check_placement -verbose

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
