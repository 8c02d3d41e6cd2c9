# ============================================================================
# clock_balance.tcl      Release 2.0: the balance with gates above the leaves
# ============================================================================

# The released balance (flow/clock_balance.tcl) is read as it stands and
# two of its procedures are replaced here. Its walk took every cell with a
# GCLK pin for a leaf; in release 2.0 a gate drives leaf buffers, so a leaf
# is a cell that drives a register, latch or macro clock pin (antenna diodes
# are not sinks), and a gate is
# a node whose children are its leaf buffers (its own size and input stay
# as built: settle passes over cells with a GCLK pin). The run also keeps
# the second-stage buffers in the dont_touch set, and reports gated and
# free leaves apart at ss (late) and ff (early).
source $::env(CSU_FLOW_DIR)/clock_balance.tcl

namespace eval csu_balance {}

proc csu_balance::is_tree_cell {inst} {
  if {[[$inst getMaster] isBlock]} { return 0 }
  return [regexp {__(clkbuf|clkinv|buf|inv|sdlclkp)_[0-9]+$} [[$inst getMaster] getName]]
}

proc csu_balance::walk {net} {
  variable leaves
  set nodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![is_tree_cell $inst]} continue
    set output [output_of $inst]
    if {$output eq ""} continue
    set name [$inst getName]
    set sinks 0
    foreach load [[$output getNet] getITerms] {
      if {[$load isOutputSignal] || [is_tree_cell [$load getInst]]} continue
      if {[[[$load getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
      incr sinks
    }
    if {$sinks} {
      set leaves($name) "$name/[[$output getMTerm] getName]"
      lappend nodes [list $inst {}]
    } else {
      lappend nodes [list $inst [walk [$output getNet]]]
    }
  }
  return $nodes
}

# Arrival (ns) of the early rising edge at the fast corner
proc csu_balance::early_arrival {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$path eq "NULL"} { return "" }
  return [expr {1e9 * [$path arrival]}]
}

# Gated and free leaves apart, late at ss and early at ff
proc csu_balance::report_split {label} {
  variable leaves
  set block [ord::get_db_block]
  foreach name [array names leaves] {
    set inst [$block findInst $name]
    # Up through any balance pads to the stage above
    set above [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
    while {[regexp {_pad_[0-9]+$} [$above getName]]} {
      set above [[[[$above findITerm A] getNet] getFirstOutput] getInst]
    }
    set kind [expr {[$above findITerm GCLK] ne "NULL" ? "gated" : "free"}]
    set late [arrival $leaves($name)]
    set early [early_arrival $leaves($name)]
    if {$late ne ""} { lappend ss($kind) $late }
    if {$early ne ""} { lappend ff($kind) $early }
  }
  foreach kind {gated free} {
    if {![info exists ss($kind)] || ![info exists ff($kind)]} continue
    puts [format "clock_balance %s: %s leaves %d, ss late %.3f to %.3f ns, ff early %.3f to %.3f ns" \
      $label $kind [llength $ss($kind)] [tcl::mathfunc::min {*}$ss($kind)] [tcl::mathfunc::max {*}$ss($kind)] \
      [tcl::mathfunc::min {*}$ff($kind)] [tcl::mathfunc::max {*}$ff($kind)]]
  }
}

# The released run, with the second-stage buffers among the clock cells
# that it frees and holds, and the split report at its end
rename csu_balance::run csu_balance::released_run
proc csu_balance::run {label pads} {
  unset_dont_touch [get_cells -quiet {clk_*_stage_*}]
  released_run $label $pads
  if {!$pads} { leaf_slew_repair $label }
  report_split $label
  set_dont_touch [get_cells -quiet {clk_*_stage_*}]
}

# Placement parasitics read a leaf net lighter than global routing does:
# leaves that the placement balance had made smaller within 0.20 ns reached
# 152.6 ps at tt on global-routing parasitics (trial T8, eleven leaves over
# 142.6 ps). On global-routing parasitics, each leaf whose slowest register
# clock pin at ss is over CSU_R2_LEAF_SLEW_ROUTED ns is made one size larger,
# up to clkbuf_16. A clkbuf_16 leaf over it is listed: splitting it here
# (trial T19) made a net that the router's incremental update then failed
# on (signal 11 in repair_design), so leaves are bounded at the clock stage
# (CSU_R2_LEAF_COUNT in cts.mk).
proc csu_balance::leaf_slew_repair {label} {
  variable leaves
  variable sizes
  set block [ord::get_db_block]
  set changed 0
  set over 0
  # The balance read the clock wires with their own values; the platform's
  # are back by now, and the slew is judged on them.
  refresh
  foreach name [array names leaves] {
    set inst [$block findInst $name]
    set worst 0.0
    foreach iterm [[[output_of $inst] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {![llength $pin]} continue
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    set index [lsearch $sizes [[$inst getMaster] getName]]
    if {$worst > $::env(CSU_R2_LEAF_SLEW_ROUTED) && $index > 0} {
      # The released run holds the leaves as dont_touch when it ends.
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index - 1}]]]
      $inst setDoNotTouch $held
      incr changed
    } elseif {$worst > $::env(CSU_R2_LEAF_SLEW_ROUTED)} {
      puts [format "clock_balance %s: %s, the largest leaf cell, reaches %.3f ns at ss" $label [$inst getName] $worst]
      incr over
    }
  }
  if {$changed} { refresh }
  puts "clock_balance $label: $changed leaves made larger for their clock-pin slew at ss over $::env(CSU_R2_LEAF_SLEW_ROUTED) ns, $over at the largest cell over it"
}

# A leaf drives its registers' clock pins, so its size was chosen for their
# slew at tt (clock_tree.tcl). The released balance made a leaf of up to
# three loads as small as clkbuf_2 and never resized a larger one, which on
# a release 2.0 leaf of two registers 140 um apart gave 169 ps at tt (trial
# T1). Here every node is made smaller first and padded only when it is
# still early by more than a pad (plan section 13: sizes before pads), and a
# leaf of any load is made smaller only down to clkbuf_4 and while its
# output slew at the slow corner stays within CSU_R2_LEAF_SLEW ns.
proc csu_balance::output_slew {inst} {
  set output [output_of $inst]
  set pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
  return [get_property $pin slew_max]
}

proc csu_balance::settle {node target tolerance pads} {
  variable sizes
  lassign $node inst children
  set names [leaf_names $node]
  set master [[$inst getMaster] getName]
  if {[$inst findITerm GCLK] ne "NULL" || [lsearch $sizes $master] < 0} { return 0 }
  set leaf [expr {[llength $children] == 0}]
  set allowed [expr {$leaf ? [lrange $sizes 0 end-1] : $sizes}]
  set changes 0

  # Smaller sizes, one step at a time
  set index [lsearch $allowed $master]
  while {$index >= 0 && $index + 1 < [llength $allowed]} {
    resize $inst [lindex $allowed [expr {$index + 1}]]
    set late [latest $names]
    if {$late > $target + $tolerance || ($leaf && [output_slew $inst] > $::env(CSU_R2_LEAF_SLEW))} {
      resize $inst [lindex $allowed $index]
      break
    }
    incr index
    incr changes
  }

  # Pads while the whole subtree is early by more than one pad
  for {set count 0} {$pads && $count < 6} {incr count} {
    set latest [latest $names]
    if {$target - $latest < $::env(CSU_PAD_STEP)} break
    set cell [pad $inst $::env(CSU_PAD_CELL)]
    if {[latest $names] > $target + $tolerance} {
      set input [$inst findITerm A]
      set parent [[$cell findITerm A] getNet]
      set net [$input getNet]
      $input disconnect
      $input connect $parent
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      touch $inst
      break
    }
    incr changes
  }
  return $changes
}

# On global-routing parasitics the released procedure resizes nodes of a
# level together; leaves stay as the placement balance left them.
rename csu_balance::settle_level csu_balance::released_settle_level
proc csu_balance::settle_level {level target tolerance} {
  set nodes {}
  foreach node $level {
    if {[llength [lindex $node 1]]} { lappend nodes $node }
  }
  return [released_settle_level $nodes $target $tolerance]
}
