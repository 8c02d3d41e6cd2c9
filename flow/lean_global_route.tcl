# ============================================================================
# lean_global_route.tcl  Release 1.5: hook ahead of global routing
# ============================================================================

# Release 1.4's hook: the released layer adjustments, trunk rule, repair
# margins and balance wrapper, with met1 at 70% of its tracks.
source $::env(CSU_FLOW_DIR)/mend_global_route.tcl

# Release 2.0's balance replaces the released one's procedures, which the
# repair wrapper calls by name; it sees the leaf buffers below each gate.
source $::env(CSU_RELEASE2_DIR)/clock_balance.tcl

# With release 1.4's adjustments the first global routing of release 1.5
# ended without overflow, but the incremental routing after repair_design
# (534 buffers, 2,549 resized cells) stopped with GRT-0116 on three gcells
# of horizontal overflow 1, at the ADC pins (x 1,718 um, y 69 um) and by
# clk_core's tap 3 (x 2,236 to 2,318 um, y 649 to 683 um), where trunk-rule
# nets of twice the spacing cross on met3 (R33). met1 and met3 carry the
# horizontal tracks: met1 keeps 75% of them and met3 95% here. met3 at 95%
# alone also routed, with 0.12 ns less setup slack at ss (R33).
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met3 0.05

# Other adjustments for a trial (CSU_LEAN_GRT_ADJUST: layer and adjustment
# pairs; empty keeps the ones above).
if {[info exists ::env(CSU_LEAN_GRT_ADJUST)] && $::env(CSU_LEAN_GRT_ADJUST) ne ""} {
  foreach {layer adjustment} $::env(CSU_LEAN_GRT_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  puts "lean_global_route: layer adjustments $::env(CSU_LEAN_GRT_ADJUST)"
}

# A diode beside every load of a trunk-rule net. These nets carry the rule's
# double width and spacing on met3 and met4 and span up to 2.5 mm. Release
# 2.0's routed trial left 23 of them over the antenna ratio (R28, ratios up
# to 492 against 400), and antenna repair at global routing stopped two of
# its trials with a router fault while it routed such a net again (GRT-0183,
# R27). With a diode at each gate that such a net drives, its ratio is met
# however it is routed, so no repair routes it again. A diode_2 adds about
# 1 fF to nets of 60 fF or more.
set csu_diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
if {$csu_diode_master eq "NULL"} { error "lean_global_route: no sky130_fd_sc_hd__diode_2" }
set csu_block [ord::get_db_block]
set csu_diodes 0
set csu_rule_nets 0
foreach net [$csu_block getNets] {
  if {![regexp {^clk_[a-z]+_(trunk_.*|tap_[0-9]+|tap_[0-9]+_[ns]_[0-9]+)_clk$} [$net getName]]} continue
  incr csu_rule_nets
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set diode [odb::dbInst_create $csu_block $csu_diode_master "csu_trunk_diode_$csu_diodes"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    incr csu_diodes
  }
}
if {$csu_rule_nets == 0} { error "lean_global_route: no trunk-rule net found" }
puts "lean_global_route: $csu_diodes diodes on the loads of $csu_rule_nets trunk-rule nets"
source $::env(CSU_FLOW_DIR)/legalize.tcl
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
