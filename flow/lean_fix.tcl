# ============================================================================
# lean_fix.tcl           Edit of release 1.5's second repair round
# ============================================================================

# flow/eco.tcl sources this file in place of its own repair (CSU_ECO_EDITS)
# in the round that make lean-fix runs on the final database of release
# 1.5's first repair round (variant lean_eco), with sign-off's extraction of
# that database. The round then legalizes, routes the changed nets, repairs
# antennas and fills as every repair round does. The edit names a cell of
# that database and stops the round if it is not the one it was made for.
#
# The own clock-tree check of the first round's database (R33) passes each
# domain but not the two together: clk_core 2.832 to 3.307 ns, clk_smp
# 2.993 to 3.467 ns, 0.635 ns over the sinks of both (limit 0.6 ns). The 36
# clk_smp sinks after 3.40 ns hang on three leaves (clk_smp_leaf_11, 16 and
# 17) below one second-stage buffer, clk_smp_stage_4, which the balance had
# made a clkbuf_2 on global-routing parasitics; at extraction its subtree is
# the latest of the domain. It becomes a clkbuf_4, which takes those sinks
# earlier. Hold is then repaired as in the first round, since the stage's
# registers launch earlier too.

set block [ord::get_db_block]
set stage_name clk_smp_stage_4
set stage_cell sky130_fd_sc_hd__clkbuf_4

set stage [$block findInst $stage_name]
if {$stage eq "NULL" || [[$stage getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_2"} {
  error "lean_fix: $stage_name is not a clkbuf_2 in this database"
}
set loads {}
foreach iterm [[[$stage findITerm X] getNet] getITerms] {
  if {[$iterm isInputSignal]} { lappend loads [[$iterm getInst] getName] }
}
if {[lsearch -exact $loads clk_smp_leaf_11] < 0} {
  error "lean_fix: $stage_name does not drive clk_smp_leaf_11 ([join $loads {, }])"
}

# Clock-tree cells and nets are held (dont_touch) by eco.tcl during the
# edits; the edit releases the cell that it changes.
$stage setDoNotTouch 0
$stage swapMaster [[ord::get_db] findMaster $stage_cell]
puts "lean_fix: $stage_name now $stage_cell, driving [join [lsort $loads] {, }]"

# The round's own hold repair and the legal place of the resized cell with
# every unchanged cell locked, both as in release 1.4's second round
# (flow/mend_fix.tcl, read and evaluated as it stands); eco.tcl's clock-tree
# check then compares with a list that holds the stage at its new size.
proc csu_section {text from to} {
  set first [string first $from $text]
  set last [string first $to $text]
  if {$first < 0 || $last < 0 || $last < $first} {
    error "lean_fix: flow/mend_fix.tcl has no section from '$from' to '$to'"
  }
  return [string range $text $first [expr {$last - 1}]]
}
set stream [open $::env(CSU_FLOW_DIR)/mend_fix.tcl]
set mend_fix [read $stream]
close $stream

set delay_cells [list $stage_name]
eval [csu_section $mend_fix "repair_timing -hold" "puts \"mend_fix: \[llength \$port_buffers\]"]
