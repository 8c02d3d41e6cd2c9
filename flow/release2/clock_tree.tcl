# ============================================================================
# clock_tree.tcl         Release 2.0: clock gates above the leaves
# ============================================================================

# The trunks, taps, first stages and the clk_scan feed are built by the
# released script's own code: its sections are read from flow/clock_tree.tcl
# and evaluated as they stand, so the two releases share one trunk. What
# differs is below the first stage (flow/release2/cts.mk):
#
#   tap - first stage - clock gate   - leaf buffers (1 or 2) - gated registers
#                     - second stage - leaf buffers (up to 8) - free registers
#
# The released script instead copies each clock gate into every cluster of
# eight of its registers and hangs the copies below two stages of buffers.

proc csu_section {text from to} {
  set first [string first $from $text]
  set last [string first $to $text]
  if {$first < 0 || $last < 0 || $last < $first} {
    error "clock_tree: flow/clock_tree.tcl has no section from '$from' to '$to'"
  }
  return [string range $text $first [expr {$last - 1}]]
}
set stream [open $::env(CSU_FLOW_DIR)/clock_tree.tcl]
set released [read $stream]
close $stream

# Legalization settings, shared names, trunk geometry, build_trunk, and the
# leaf helpers (macro boxes, add_clock_cell, new_clock_net, move_loads,
# centre), up to the released gate copies, which are not built here
eval [csu_section $released "source \$::env(CSU_FLOW_DIR)/legalize.tcl" "# Every clock gate is copied once"]
# partition, build_subtree, build_local, and the clk_scan feed
eval [csu_section $released "# Local trees" "# Trees\n"]

# The flow sources this file inside a procedure, so the names that the
# procedures below share are declared global.
global r2_cap_cache r2_counts
array set r2_cap_cache {}

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------

# Input capacitance (fF) of a pin, from the slow corner's Liberty
proc r2_pin_cap {iterm} {
  global r2_cap_cache
  set mterm [$iterm getMTerm]
  set key "[[$mterm getMaster] getName]/[$mterm getName]"
  if {![info exists r2_cap_cache($key)]} {
    set cap 0.0
    set pins [get_lib_pins -quiet */$key]
    if {[llength $pins]} { set cap [expr {1000.0 * [get_property [lindex $pins 0] capacitance]}] }
    set r2_cap_cache($key) $cap
  }
  return $r2_cap_cache($key)
}

# Width and height (um) of the box around ITERMS
proc r2_box {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
               [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Load (fF) of a net that would join ITERMS: their pin capacitance and an
# estimate of its wire, the half perimeter of their box plus a share of the
# square root of (pins x area)
proc r2_load {iterms} {
  set cap 0.0
  foreach iterm $iterms { set cap [expr {$cap + [r2_pin_cap $iterm]}] }
  lassign [r2_box $iterms] width height
  set wire [expr {$width + $height + $::env(CSU_R2_WIRE_SPREAD) * sqrt([llength $iterms] * $width * $height)}]
  return [expr {$cap + $::env(CSU_R2_WIRE_CAP) * $wire}]
}

proc r2_span {iterms} {
  return [tcl::mathfunc::max {*}[r2_box $iterms]]
}

# Splits ITERMS in halves across the longer side of their box until each
# part holds at most COUNT of them (0: any), loads at most LOAD fF and spans
# at most SPAN um.
proc r2_split {iterms count load span} {
  if {[llength $iterms] == 1} { return [list $iterms] }
  if {($count == 0 || [llength $iterms] <= $count) && [r2_span $iterms] <= $span && [r2_load $iterms] <= $load} {
    return [list $iterms]
  }
  lassign [r2_box $iterms] width height
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap iterm $iterms {list [lindex [iterm_xy $iterm] $axis] $iterm}]
  set sorted [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [r2_split [lrange $sorted 0 [expr {$half - 1}]] $count $load $span] \
                 [r2_split [lrange $sorted $half end] $count $load $span]]
}

# The smallest leaf cell whose load bound holds
proc r2_leaf_cell {load} {
  foreach {master bound} $::env(CSU_R2_LEAF_CELLS) {
    if {$load <= $bound} { return $master }
  }
  return $master
}

# A leaf buffer for each cluster of ITERMS, driven by nothing yet. Returns
# the input pins of the new buffers.
proc r2_leaves {iterms prefix} {
  global r2_counts
  set inputs {}
  set index 0
  foreach cluster [r2_split $iterms $::env(CSU_R2_LEAF_COUNT) $::env(CSU_R2_LEAF_LOAD) $::env(CSU_R2_LEAF_SPAN)] {
    set name "${prefix}_$index"
    set net [new_clock_net "${name}_clk"]
    set master [r2_leaf_cell [r2_load $cluster]]
    set inst [add_clock_cell $name $master {*}[centre $cluster] NULL $net]
    move_loads $cluster $net
    lappend inputs [$inst findITerm A]
    dict incr r2_counts leaves
    incr index
  }
  return $inputs
}

# ----------------------------------------------------------------------------
# Gates and leaves of each clock
# ----------------------------------------------------------------------------

# add_clock_cell connects its input to a net; leaves are made before the
# net above them, so their inputs stay open until then.
rename add_clock_cell csu_add_clock_cell
proc add_clock_cell {name master x y input output} {
  global block
  lassign [clear_of_macros $x $y] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  if {$input ne "NULL"} { [$inst findITerm A] connect $input }
  [$inst findITerm X] connect $output
  return $inst
}

set r2_counts [dict create leaves 0 gates 0 stages 0]

# Each clock gate keeps its enable and test enable. Its registers get leaf
# buffers, and the leaf buffers are grouped by CSU_R2_GATE_LEAVES within
# CSU_R2_GATE_LOAD and CSU_R2_GATE_SPAN; each group gets a copy of the gate
# at its centre, the first group the original gate.
proc r2_gate {gate root} {
  global block r2_counts
  set gated [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  set base [string map {\\ "" . _ [ _ ] _ / _} [$gate getName]]
  set inputs [r2_leaves $sinks "clk_${base}_leaf"]
  set groups [r2_split $inputs $::env(CSU_R2_GATE_LEAVES) $::env(CSU_R2_GATE_LOAD) $::env(CSU_R2_GATE_SPAN)]
  set index 0
  foreach group $groups {
    lassign [clear_of_macros {*}[centre $group]] x y
    if {$index == 0} {
      set copy $gate
      set net $gated
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$index"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [new_clock_net "[$gate getName]_copy_${index}_clk"]
      [$copy findITerm GCLK] connect $net
    }
    $copy setLocation [dbu $x] [dbu $y]
    $copy setPlacementStatus PLACED
    foreach iterm $group { $iterm connect $net }
    dict incr r2_counts gates
    incr index
  }
}

# Free registers get leaf buffers, macros and lockup latches a leaf buffer
# each, and the leaf buffers are grouped below second-stage buffers of
# CSU_R2_STAGE_CELL, at most CSU_R2_STAGE_FANOUT each within
# CSU_R2_STAGE_SPAN, so that gated and free registers have the same count of
# stages below the tap.
proc r2_clock {name mux} {
  global block r2_counts
  set root [[[$block findInst $mux] findITerm X] getNet]
  set free {}
  set own {}
  set gates {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      lappend gates $inst
    } elseif {[[$inst getMaster] isBlock] || [string match *dlxtn* [[$inst getMaster] getName]]} {
      lappend own $iterm
    } else {
      lappend free $iterm
    }
  }
  foreach gate $gates { r2_gate $gate $root }

  set inputs [r2_leaves $free "${name}_leaf"]
  set index 0
  foreach iterm $own {
    set leaf "${name}_leaf_m$index"
    set net [new_clock_net "${leaf}_clk"]
    set inst [add_clock_cell $leaf [r2_leaf_cell [r2_load [list $iterm]]] {*}[iterm_xy $iterm] NULL $net]
    move_loads [list $iterm] $net
    lappend inputs [$inst findITerm A]
    dict incr r2_counts leaves
    incr index
  }
  set index 0
  foreach group [r2_split $inputs $::env(CSU_R2_STAGE_FANOUT) 1e9 $::env(CSU_R2_STAGE_SPAN)] {
    set stage "${name}_stage_$index"
    set net [new_clock_net "${stage}_clk"]
    add_clock_cell $stage $::env(CSU_R2_STAGE_CELL) {*}[centre $group] $root $net
    foreach iterm $group { $iterm connect $net }
    dict incr r2_counts stages
    incr index
  }
  puts "clock_tree: $name has [llength $gates] clock gates, [llength $free] free registers, [llength $own] macro and latch pins, $index second-stage buffers"
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The released local tree stands every first-stage buffer beside its tap,
# so each tap sends up to six trunk-rule nets from one spot. With
# CSU_R2_FIRST_PULL above 0, each first-stage buffer is moved that share of
# the way from the tap to the centre of its loads, so that the tap net,
# not the first-stage nets, carries the distance.
proc r2_pull_first_stages {tap_net} {
  global block
  set pull $::env(CSU_R2_FIRST_PULL)
  if {$pull <= 0} return
  lassign [iterm_xy [$tap_net getFirstOutput]] tap_x tap_y
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^clk_[a-z]+_tap_[0-9]+_[ns]_[0-9]+$} [$inst getName]]} continue
    set loads [lmap load [[[$inst findITerm X] getNet] getITerms] {expr {[$load isOutputSignal] ? [continue] : $load}}]
    if {[llength $loads] == 0} continue
    lassign [centre $loads] x y
    lassign [clear_of_macros [expr {$tap_x + $pull * ($x - $tap_x)}] [expr {$tap_y + $pull * ($y - $tap_y)}]] x y
    $inst setLocation [dbu $x] [dbu $y]
  }
}

# Leaves, gates and second stages first, then the released trunk to the
# taps and one level of first-stage buffers below each tap and band.
foreach {clock mux} {clk_core u_core_mux.mux clk_smp u_smp_mux.mux clk_host u_host_mux.mux} {
  r2_clock $clock $mux
  foreach tap [build_trunk $clock $mux] {
    build_local [$block findNet $tap]
    r2_pull_first_stages [$block findNet $tap]
  }
}
puts "clock_tree: [dict get $r2_counts leaves] leaf buffers, [dict get $r2_counts gates] clock gates, [dict get $r2_counts stages] second-stage buffers"

# Supplies of the new cells, which global_connect leaves alone once they are
# dont_touch
global_connect

# Timing repair would resize the trees or buffer clk_scan as data, so they
# are left untouched until the balancing steps.
set_dont_touch [get_cells {clk_*_trunk_* clk_*_tap_* clk_*_leaf_* clk_*_stage_* clk_scan_feed_*}]
set_dont_touch [get_nets {clk_scan clk_scan_feed_*}]

# Every clock net is buffered by now. The flow's call of the tree builder
# would take the local trees' buffers for sinks and build them again, so it
# only reports here.
if {[info commands csu_clock_tree_synthesis] eq ""} {
  rename clock_tree_synthesis csu_clock_tree_synthesis
  proc clock_tree_synthesis {args} { puts "clock_tree: trees built by flow/release2/clock_tree.tcl" }
}
