# ============================================================================
# post_cts.tcl           Port budgets from the built tree, timing repair
# ============================================================================

# Trunk cells back to their places
set moved 0
dict for {name location} $::csu_trunk_places {
  set inst [[ord::get_db_block] findInst $name]
  if {[$inst getLocation] ne $location} {
    $inst setLocation {*}$location
    incr moved
  }
}
puts "post_cts: $moved trunk cells moved back"

# The port delays count from the mean clock arrival, which exists only once
# the tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(CSU_SDC_FILE)
estimate_parasitics -placement

# The enables of the copied clock gates fan out across their unit.
repair_design_helper
repair_timing_helper

source $::env(CSU_FLOW_DIR)/legalize.tcl
detailed_placement
check_placement -verbose

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
