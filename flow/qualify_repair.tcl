# ============================================================================
# qualify_repair.tcl     Repair of release 1.2's second repair round
# ============================================================================

# Sourced by flow/eco.tcl (CSU_ECO_EDITS) in place of its own repair, inside
# its incremental global routing session. The steps and margins are those of
# eco.tcl, with three changes for what the first round leaves (R21):
#
# - Cells of the change that load an input port's net far from the port move
#   to the nearest net of the port's buffer chain.
# - A rebuilt net keeps its antenna diodes.
# - One cell of each rebuilt net moves into another global-routing cell, so
#   that incremental global routing routes the net again.

# ----------------------------------------------------------------------------
# Loads of the change on input ports
# ----------------------------------------------------------------------------

# The edit joined two gates of the change (the reset term of patch.sv) to
# the scan_mode port's own net, 2 mm from the port, which took the port and
# the first buffer of its chain to 1.50 ns of slew and the two gates to
# 2.05 ns at ss (R21). The port's buffer chain carries the same value, so
# each such load moves to the chain's net with the nearest pin. Loads of
# release 1.1 stay where they are.
proc change_cell {inst} {
  regexp {^qualify_} [$inst getName]
}

proc buffer_chain_nets {net} {
  set chain {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} continue
        set next [$output getNet]
        if {$next eq "NULL" || $next in $chain} continue
        lappend chain $next
        lappend queue $next
      }
    }
  }
  return $chain
}

proc pin_distance {iterm net} {
  lassign [$iterm getAvgXY] found x0 y0
  set best ""
  foreach other [$net getITerms] {
    lassign [$other getAvgXY] found x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$best eq "" || $distance < $best} { set best $distance }
  }
  return $best
}

proc relieve_port_nets {} {
  set moved 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [change_cell [$iterm getInst]]} { lappend loads $iterm }
    }
    if {![llength $loads]} continue
    set chain [buffer_chain_nets $net]
    if {![llength $chain]} continue
    foreach iterm $loads {
      set target ""
      set nearest ""
      foreach candidate $chain {
        set distance [pin_distance $iterm $candidate]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set target $candidate
        }
      }
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      foreach changed [list $net $target] {
        set wire [$changed getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      }
      disconnect_pin [$net getName] $pin
      connect_pin [$target getName] $pin
      incr moved
      puts [format "eco: %s moved from port net %s to %s, nearest pin %.1f um away" \
              $pin [$net getName] [$target getName] [ord::dbu_to_microns $nearest]]
    }
  }
  puts "eco: $moved loads of the change moved off port nets"
}

relieve_port_nets

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# eco.tcl's rebuild removes the diodes of a rebuilt net with its wire, and
# an instance removed while the session is open stops the later antenna
# repair: R21's first try of this round removed 11 diodes and ended in a
# segmentation fault in grt::RepairAntennas::setDiodeLoc
# (odb::dbInst::getBBox), as the first edit of R20 did on removed fill and
# diodes. Here each diode stays on the net between the driver and the new
# buffer beside the load, where the router connects it again (about 1 fF).
# rebuild_nets still names the diodes in its line as removed; the line
# below says how many were kept.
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

# Incremental global routing did not take up every rebuilt net: R21's
# second round rebuilt seven nets and two of them kept their old route
# guides, one of them the 4.9 mm route around the die of R20, which
# detailed routing followed again (4.70 ns of slew at ss). In trials on
# that database, a diode moved by one site within its 6.9 um global-routing
# cell left the guides as they were, and one moved across a cell edge gave
# a route of 0.9 mm. So one cell on each rebuilt net other than its driver,
# a diode if it has one and else the new buffer, moves in its row to the
# nearest free place more than one routing cell away, with a site clear on
# each side; the round then routes every net of it again. Fill is out of
# the rows at this point, so its gaps are free.
set block [ord::get_db_block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set grid [$block getGCellGrid]
if {$grid eq "NULL" || [llength [$grid getGridX]] < 2} {
  utl::error FLW 904 "the database holds no global-routing grid"
}
set gcell [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
puts "eco: global-routing cells [ord::dbu_to_microns $gcell] um wide"
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

proc free_place {inst} {
  set box [$inst getBBox]
  set width [$box getDX]
  set core [[ord::get_db_block] getCoreArea]
  set cells [dict get $::row_cells [$box yMin]]
  for {set offset [expr {$::gcell + $::site}]} {$offset <= 8 * $::gcell} {incr offset $::site} {
    foreach x [list [expr {[$box xMin] + $offset}] [expr {[$box xMin] - $offset}]] {
      if {$x - $::site < [$core xMin] || $x + $width + $::site > [$core xMax]} continue
      set clear 1
      foreach cell $cells {
        lassign $cell x0 x1 other
        if {$other eq $inst} continue
        if {$x0 < $x + $width + $::site && $x1 > $x - $::site} { set clear 0; break }
      }
      if {$clear} { return $x }
    }
  }
  return ""
}

foreach net $rebuilt_nets {
  set driver [$net getFirstOutput]
  set nudged ""
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} { set nudged $inst; break }
    if {$nudged eq "" && [string match rebuild_buffer* [$inst getName]]} { set nudged $inst }
  }
  if {$nudged eq ""} {
    utl::error FLW 902 "rebuilt net [$net getName] has no diode or new buffer to move"
  }
  set x [free_place $nudged]
  if {$x eq ""} {
    utl::error FLW 903 "no free place within [expr {8 * $gcell}] dbu for [$nudged getName] on [$net getName]"
  }
  set box [$nudged getBBox]
  set dx [expr {$x - [$box xMin]}]
  lassign [$nudged getLocation] x0 y0
  $nudged setLocation [expr {$x0 + $dx}] $y0
  dict lappend row_cells [$box yMin] [list $x [expr {$x + [$box getDX]}] $nudged]
  puts [format "eco: %s on %s moved by %.2f um" [$nudged getName] [$net getName] [ord::dbu_to_microns $dx]]
}

swap_clock_buffers $::env(SETUP_SLACK_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
