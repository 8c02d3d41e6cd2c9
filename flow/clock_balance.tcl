# ============================================================================
# clock_balance.tcl      Timed balancing of the local clock trees
# ============================================================================

# Every leaf driver of clk_core, clk_smp and clk_host is brought to the
# latest leaf arrival at the slow corner, from the top of each local tree
# down: a node whose leaves are early gets pad buffers ahead of it, then
# smaller sizes, as long as none of its leaves passes the target. On
# global-routing parasitics only sizes change, since a new net has no route,
# and the routes are kept: a smaller cell keeps its pins within their
# routing cells. There a single net cannot be estimated again from its
# route, so the sizes of a level change together, every net is estimated
# again, and each change that put a leaf past the target is taken back.

namespace eval csu_balance {
  variable routed 0
  variable sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8
                  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
  variable pads 0
}

# Late rising arrival (ns) at a pin, derates included
proc csu_balance::arrival {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} { return "" }
  return [expr {1e9 * [$path arrival]}]
}

proc csu_balance::output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

# Nodes below a net, as {inst children} with the leaves (instances that
# drive clock pins of registers, latches or macros) as nodes without
# children. Records every leaf in the array leaves.
proc csu_balance::walk {net} {
  variable leaves
  set nodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set output [output_of $inst]
    if {$output eq "" || [[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[string match *_leaf_* $name] || [$inst findITerm GCLK] ne "NULL"} {
      set leaves($name) "$name/[[$output getMTerm] getName]"
      lappend nodes [list $inst {}]
    } else {
      lappend nodes [list $inst [walk [$output getNet]]]
    }
  }
  return $nodes
}

proc csu_balance::leaf_names {node} {
  lassign $node inst children
  if {$children eq ""} { return [list [$inst getName]] }
  set names {}
  foreach child $children { lappend names {*}[leaf_names $child] }
  return $names
}

# Parasitics of the nets around INST again after an edit, then timing
proc csu_balance::touch {inst} {
  variable routed
  if {$routed} return
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      est::estimate_parasitic_net [get_nets [$net getName]]
    }
  }
}

proc csu_balance::latest {names} {
  variable leaves
  sta::find_timing_cmd 0
  set latest -1e9
  foreach name $names {
    set time [arrival $leaves($name)]
    if {$time ne ""} { set latest [expr {max($latest, $time)}] }
  }
  return $latest
}

# Pad buffer between INST and the net that drives it
proc csu_balance::pad {inst master} {
  variable pads
  set block [ord::get_db_block]
  set input [$inst findITerm A]
  set parent [$input getNet]
  set name "[$inst getName]_pad_$pads"
  incr pads
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $cell setLocation {*}[$inst getLocation]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $parent
  $input disconnect
  $input connect $net
  [$cell findITerm X] connect $net
  touch $cell
  touch $inst
  return $cell
}

proc csu_balance::resize {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
  touch $inst
}

# Brings the leaves below NODE towards TARGET
proc csu_balance::settle {node target tolerance pads} {
  variable sizes
  lassign $node inst children
  set names [leaf_names $node]
  set master [[$inst getMaster] getName]
  if {[$inst findITerm GCLK] ne "NULL" || [lsearch $sizes $master] < 0} { return 0 }
  set changes 0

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

  # Smaller sizes, one step at a time
  set index [lsearch $sizes $master]
  while {$index + 1 < [llength $sizes]} {
    if {[llength $children] == 0 && [llength [[[output_of $inst] getNet] getITerms]] > 3} break
    resize $inst [lindex $sizes [expr {$index + 1}]]
    if {[latest $names] > $target + $tolerance} {
      resize $inst [lindex $sizes $index]
      break
    }
    incr index
    incr changes
  }
  return $changes
}

# One level on global-routing parasitics, in rounds of changes together.
# A resized cell leaves its nets without parasitics until the next estimate,
# so every arrival is read before any cell changes.
proc csu_balance::settle_level {level target tolerance} {
  variable sizes
  set changes 0
  for {set round 0} {$round < 3} {incr round} {
    set picked {}
    foreach node $level {
      lassign $node inst children
      set index [lsearch $sizes [[$inst getMaster] getName]]
      if {$index < 0 || $index + 1 >= [llength $sizes]} continue
      if {[llength $children] == 0 && [llength [[[output_of $inst] getNet] getITerms]] > 3} continue
      set names [leaf_names $node]
      if {$target - [latest $names] < $::env(CSU_RESIZE_STEP)} continue
      lappend picked [list $inst $names [lindex $sizes $index] [lindex $sizes [expr {$index + 1}]]]
    }
    if {[llength $picked] == 0} break
    foreach change $picked {
      lassign $change inst names larger smaller
      $inst swapMaster [[ord::get_db] findMaster $smaller]
    }
    refresh

    # Changes that put a leaf past the target are taken back until none does
    set kept $picked
    while {[llength $kept]} {
      set over {}
      set under {}
      foreach change $kept {
        lassign $change inst names larger smaller
        if {[latest $names] > $target + $tolerance} { lappend over $change } else { lappend under $change }
      }
      if {[llength $over] == 0} break
      foreach change $over {
        lassign $change inst names larger smaller
        $inst swapMaster [[ord::get_db] findMaster $larger]
      }
      refresh
      set kept $under
    }
    incr changes [llength $kept]
  }
  return $changes
}

# The platform's wire capacitance is fitted to signal nets. R17's extraction
# of its clock nets against their routed lengths gave about 0.156 fF/um on
# met3 (0.149 on the trunk-rule nets) and 0.192 on met4, against 0.215 and
# 0.148 from the platform. The trunks run on met3, so the platform's values
# put the far taps up to 0.2 ns late, the balance slowed every other leaf to
# them, and after routing the far taps came out 0.2 to 0.3 ns early. The
# balance reads the clock wires with their own values, and the platform's
# come back when it ends.
# set_layer_rc clears the resistance unless one is given, so the platform's
# (ohm/m from the estimator, kohm/um to the command) is passed again.
proc csu_balance::clock_wires {} {
  foreach layer {met3 met4} {
    set resistance [est::layer_resistance [[ord::get_db_tech] findLayer $layer] [sta::cmd_scene]]
    set_layer_rc -layer $layer -resistance [expr {$resistance * 1e-9}] \
      -capacitance $::env(CSU_CLOCK_CAP_[string toupper $layer])
  }
  set_wire_rc -clock -layers {met3 met4}
}

# Every net again; the placement estimate also clears the estimator's list
# of invalid nets, which would stop the flow's repair with EST-0104.
proc csu_balance::refresh {} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  search
}

# The arrival queries find nothing after a new estimate until the timer has
# searched the paths again, which a slack report does.
proc csu_balance::search {} {
  with_output_to_variable report { report_worst_slack -max }
}

proc csu_balance::run {label pads} {
  variable leaves
  variable routed [expr {!$pads}]
  array unset leaves
  set block [ord::get_db_block]
  set tolerance $::env(CSU_BALANCE_TOLERANCE)

  # Trees from the taps
  set trees {}
  foreach inst [$block getInsts] {
    if {[regexp {^clk_[a-z]+_tap_[0-9]+$} [$inst getName]]} {
      lappend trees {*}[walk [[output_of $inst] getNet]]
    }
  }
  unset_dont_touch [get_cells -quiet {clk_*_tap_*_* clk_*_leaf_*}]

  clock_wires
  if {$routed} { refresh } else { estimate_parasitics -placement; search }

  # Target: the latest leaf
  set times {}
  foreach name [array names leaves] {
    set time [arrival $leaves($name)]
    if {$time ne ""} { lappend times $time }
  }
  set target [tcl::mathfunc::max {*}$times]
  set earliest [tcl::mathfunc::min {*}$times]
  puts [format "clock_balance %s: %d leaves from %.3f to %.3f ns" $label [llength $times] $earliest $target]

  # Top down, level by level
  set level $trees
  set depth 0
  while {[llength $level]} {
    set changes 0
    set next {}
    foreach node $level {
      if {!$routed} { incr changes [settle $node $target $tolerance $pads] }
      lappend next {*}[lindex $node 1]
    }
    if {$routed} { incr changes [settle_level $level $target $tolerance] }
    puts "clock_balance $label: level $depth, [llength $level] nodes, $changes changes"
    set level $next
    incr depth
  }

  set times {}
  foreach name [array names leaves] {
    set time [arrival $leaves($name)]
    if {$time ne ""} { lappend times $time }
  }
  puts [format "clock_balance %s: leaves now from %.3f to %.3f ns" $label \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]

  source $::env(PLATFORM_DIR)/setRC.tcl

  # The pads join the supply nets here, because global_connect passes over
  # dont_touch cells.
  global_connect
  set_dont_touch [get_cells {clk_*_tap_* clk_*_leaf_*}]
}
