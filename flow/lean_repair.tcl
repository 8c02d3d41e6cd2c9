# ============================================================================
# lean_repair.tcl        Repair of release 1.5's repair round
# ============================================================================

# flow/eco.tcl sources this file in place of its own repair (CSU_ECO_EDITS)
# in the round that make lean runs on the routed database, with sign-off's
# extraction of it. The round then legalizes, routes the changed nets,
# repairs antennas and fills as every repair round does.
#
# 1. An output port over the slew limit gets a chain of buffers along the
#    line from its driver to the pin: the first section of release 1.4's
#    second round (flow/mend_fix.tcl), read from that file and evaluated as
#    it stands. repair_design buffers a net from its Steiner estimate and
#    the round's rebuild passes over port nets, so on release 1.4's
#    placement scan_out[3], 3.15 mm from its driver, stayed at 3.05 ns at
#    ss (R30). Release 1.5 has that placement.
# 2. The round's own repair, as flow/eco.tcl runs it without edits.

proc csu_section {text from to} {
  set first [string first $from $text]
  set last [string first $to $text]
  if {$first < 0 || $last < 0 || $last < $first} {
    error "lean_repair: flow/mend_fix.tcl has no section from '$from' to '$to'"
  }
  return [string range $text $first [expr {$last - 1}]]
}
set stream [open $::env(CSU_FLOW_DIR)/mend_fix.tcl]
set mend_fix [read $stream]
close $stream

set block [ord::get_db_block]
eval [csu_section $mend_fix "set port_buffer " "# ----------------------------------------------------------------------------\n# 2. "]
puts "lean_repair: [llength $port_buffers] port buffers"

# Slew and capacitance keep a small margin for the rerouted wires and for
# any diodes that antenna repair adds to them.
set macro_antenna_pins [macro_antenna_pins]
repair_design -slew_margin 10 -cap_margin 10
rebuild_nets
swap_clock_buffers $::env(SETUP_SLACK_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
