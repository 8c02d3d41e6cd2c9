# ============================================================================
# mend_fix.tcl           Edits of release 1.4's second repair round
# ============================================================================

# flow/eco.tcl sources this file in place of its own repair (CSU_ECO_EDITS)
# in the round that make mend-fix runs on the final database of release
# 1.4's first repair round (variant mend_eco), with sign-off's extraction of
# that database. The round then legalizes, routes the changed nets, repairs
# antennas and fills as every repair round does. The edits are named for
# that database and stop the round if it is not the one they were made for.
#
# 1. An output port over the slew limit gets a chain of buffers along the
#    line from its driver to the pin. In the first round scan_out[3] is
#    driven by a clkbuf_16 at x 3,154 um through 3.15 mm of wire to its pin
#    at x 0: 3.05 ns at ss against 1.5 ns. repair_design buffers a net from
#    its Steiner estimate, which is within the limit there, and the first
#    round's rebuild passes over port nets.
# 2. clk_core's skew at ss (own check clock_tree, limit 0.6 ns) is 0.713 ns
#    on the first round's database: 2.714 to 3.427 ns. The seven latest
#    leaves (149, 159, 161, 162, 163, 164, 168, 37 sinks at 3.401 to 3.427
#    ns, the next at 3.319 ns) hang each behind a pad that the clock balance
#    added below clk_core_tap_3_n_3_5, and the pads, 0.39 ns each at ss,
#    overshoot at extraction. The pads are taken out, which puts those
#    leaves at about 3.03 ns. The three earliest leaves (0, 334, 357: four
#    sinks at 2.714 to 2.817 ns, the next at 2.830 ns) each get a clkbuf_2
#    between the leaf and its sinks. The domain then spans about 2.83 to
#    3.32 ns, and with clk_smp (2.831 to 3.272 ns) both domains together
#    about 0.49 ns.
# 3. Hold is repaired as in the first round, since the seven leaves launch
#    about 0.2 ns earlier at ff (least hold slack from them 0.23 ns before
#    the edit).

set block [ord::get_db_block]

# Clock-tree cells and nets are held (dont_touch) by eco.tcl during the
# edits; an edit releases what it changes.
proc release_object {object} {
  if {[$object isDoNotTouch]} { $object setDoNotTouch 0 }
}

# ----------------------------------------------------------------------------
# 1. Output ports over the slew limit
# ----------------------------------------------------------------------------

set port_buffer sky130_fd_sc_hd__buf_8
set port_span 1000.0

proc ports_over_slew {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators -no_line_splits
  set report [utl::teeStringEnd]
  set ports {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $report] {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "OUTPUT" && [lsearch -exact $ports $name] < 0} {
      lappend ports $name
    }
  }
  return $ports
}

set port_buffers {}
foreach name [ports_over_slew] {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { error "mend_fix: port $name has no driving cell" }
  lassign [$driver getAvgXY] found x0 y0
  set box [$bterm getBBox]
  set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
  set length [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  set count [expr {max(1, int(ceil($length / $port_span)) - 1)}]

  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} { odb::dbInst_destroy [$iterm getInst] }
  }
  # Each buffer goes in after the driver of the port's net, nearest the
  # driver first, so the port's net ends at the last one.
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / ($count + 1)}]
    set y [expr {$y0 + ($y1 - $y0) * $i / ($count + 1)}]
    insert_buffer -buffer_cell $port_buffer -net [get_nets [[$bterm getNet] getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name csu_port_buffer -net_name csu_port_net
    lappend port_buffers [[[[$bterm getNet] getFirstOutput] getInst] getName]
  }
  puts [format "mend_fix: %s, %.0f um from its driver, %d buffers" $name $length $count]
}

# ----------------------------------------------------------------------------
# 2. clk_core's latest and earliest leaves
# ----------------------------------------------------------------------------

set late_pads {
  clk_core_leaf_149_pad_212 clk_core_leaf_159_pad_210 clk_core_leaf_161_pad_208
  clk_core_leaf_162_pad_211 clk_core_leaf_163_pad_209 clk_core_leaf_164_pad_207
  clk_core_leaf_168_pad_206
}
set early_leaves {clk_core_leaf_0 clk_core_leaf_334 clk_core_leaf_357}
set delay_cell sky130_fd_sc_hd__clkbuf_2

# A pad is taken out only if it is the clkbuf_2 between
# clk_core_tap_3_n_3_5's net and one leaf buffer.
foreach name $late_pads {
  set pad [$block findInst $name]
  if {$pad eq "NULL" || [[$pad getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_2"} {
    error "mend_fix: $name is not a clkbuf_2 in this database"
  }
  set in_net [[$pad findITerm A] getNet]
  set out_net [[$pad findITerm X] getNet]
  if {[$in_net getName] ne "clk_core_tap_3_n_3_5_clk"} {
    error "mend_fix: $name is driven from [$in_net getName]"
  }
  set loads [lsearch -all -inline -not -exact [$out_net getITerms] [$pad findITerm X]]
  if {[llength $loads] != 1 || [llength [$out_net getBTerms]]} {
    error "mend_fix: $name drives [llength $loads] pins"
  }
  set leaf_pin [lindex $loads 0]
  set leaf [$leaf_pin getInst]

  set ::held [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $::held $pad] $out_net]
  foreach object [list $pad $in_net $out_net $leaf] { release_object $object }
  set wire [$out_net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  $leaf_pin disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $out_net
  $leaf_pin connect $in_net
  dict unset ::clock_cells $name
  puts "mend_fix: $name taken out, [$leaf getName] on [$in_net getName]"
}
# The leaves' net loses its wire and is routed afresh.
set tap_net [$block findNet clk_core_tap_3_n_3_5_clk]
set wire [$tap_net getWire]
if {$wire ne "NULL"} { odb::dbWire_destroy $wire }

set delay_cells {}
foreach name $early_leaves {
  set leaf [$block findInst $name]
  if {$leaf eq "NULL"} { error "mend_fix: no leaf $name in this database" }
  set net [[$leaf findITerm X] getNet]
  foreach object [list $leaf $net] { release_object $object }
  lassign [$leaf getLocation] x y
  insert_buffer -buffer_cell $delay_cell -net [get_nets [$net getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name csu_skew_delay -net_name csu_skew_net
  # The new cell drives the leaf's net, and the leaf the new net.
  set cell [[$net getFirstOutput] getInst]
  set new_net [[$cell findITerm A] getNet]
  $new_net setSigType CLOCK
  lappend delay_cells [$cell getName]
  puts "mend_fix: [$cell getName] between $name and its [expr {[llength [$net getITerms]] - 1}] sinks"
}

# ----------------------------------------------------------------------------
# 3. Hold
# ----------------------------------------------------------------------------

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# ----------------------------------------------------------------------------
# Places of the new clock cells
# ----------------------------------------------------------------------------

# The new cells take legal places here, with every other cell that the
# round leaves alone locked, as eco.tcl's own legalization does; that one
# then finds them legal. eco.tcl's clock-tree check compares the clock-tree
# cells after legalization with its list, which takes the delay cells at
# these places and has lost the pads.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start $name]
      && [dict get $::start $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0

foreach name $delay_cells {
  set inst [$block findInst $name]
  dict set ::clock_cells $name [list [$inst getLocation] [[$inst getMaster] getName]]
  puts "mend_fix: $name at [$inst getLocation]"
}
puts "mend_fix: [llength $port_buffers] port buffers, [llength $late_pads] pads taken out,\
      [llength $delay_cells] delay cells"
