# ============================================================================
# qualify_repair.tcl     Repair of release 1.2's second repair round
# ============================================================================

# Sourced by flow/eco.tcl (CSU_ECO_EDITS) in place of its own repair, inside
# its incremental global routing session. The steps and margins are those of
# eco.tcl, but a rebuilt net keeps its antenna diodes. eco.tcl removes them
# with the net's wire, and an instance removed while the session is open
# stops the later antenna repair: R21's first try of this round rebuilt
# seven nets, removed 11 diodes and ended in a segmentation fault in
# grt::RepairAntennas::setDiodeLoc (odb::dbInst::getBBox), as the first edit
# of R20 did on removed fill and diodes. A kept diode stays on the net
# between the driver and the new buffer beside the load, where the router
# connects it again; it adds about 1 fF.
#
# rebuild_nets names each removal in its log line ("N diodes removed"); in
# this round none is removed, and the line below says how many were kept.

set kept_diodes {}
rename odb::dbInst_destroy csu_dbInst_destroy
proc odb::dbInst_destroy {inst} {
  lappend ::kept_diodes [$inst getName]
}

repair_design -slew_margin 10 -cap_margin 10
rebuild_nets

rename odb::dbInst_destroy {}
rename csu_dbInst_destroy odb::dbInst_destroy
puts "eco: [llength $kept_diodes] antenna diodes kept on the rebuilt nets: $kept_diodes"

swap_clock_buffers $::env(SETUP_SLACK_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
