# ============================================================================
# power_repair.tcl       Repair round of the power stage
# ============================================================================

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Clock-tree cells and trunk-rule nets are held, so the round neither moves,
# resizes nor adds a clock-tree cell.
set held_kept {}
dict for {name reason} $kept {
  if {$reason ne "clock"} continue
  set inst [$block findInst $name]
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_kept $inst
  }
}

set_dont_use $::env(DONT_USE_CELLS)
est::set_parasitics_src placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach inst $held_kept { $inst setDoNotTouch 0 }
step "repair"
report_slack repaired

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Only new and resized cells move: every other placed cell is locked around
# detailed placement.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
step "legalization"
