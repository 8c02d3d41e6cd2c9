# ============================================================================
# eco.tcl                One repair round on the routed database
# ============================================================================

# Inputs by environment: CSU_ECO_START (routed .odb), CSU_ECO_SPEF_slow and
# CSU_ECO_SPEF_fast (SPEF of each corner), CSU_ECO_EDITS (Tcl file of edits;
# timing repair when empty) and CSU_ECO_RESULT (.odb written at the end).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CSU_ECO_START)
read_sdc [file rootname $::env(CSU_ECO_START)].sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CSU_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(CSU_ECO_SPEF_$corner)
}
report_worst_slack -max
report_worst_slack -min

# Start state
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Edits
# Unchanged cells are locked, so only new and resized cells move in
# legalization.
remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
if {[info exists ::env(CSU_ECO_EDITS)] && $::env(CSU_ECO_EDITS) ne ""} {
  source $::env(CSU_ECO_EDITS)
} else {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Wires of changed nets
# Every net on a new, moved or resized cell loses its wire, so the router
# connects it afresh. Other wires stay.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $start $name] && [dict get $start $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] $net }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $changed] nets rewired"

# Routing and fill
global_route -end_incremental
set route_args {}
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1 {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect

report_worst_slack -max
report_worst_slack -min
write_db $::env(CSU_ECO_RESULT)
write_sdc [file rootname $::env(CSU_ECO_RESULT)].sdc
