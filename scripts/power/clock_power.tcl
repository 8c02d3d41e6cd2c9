# ============================================================================
# clock_power.tcl        Standard-cell power by part of the clock network
# ============================================================================

# Power at tt with the workload's activity, summed by part of the clock
# network (found by walking the nets from the clock ports), with the duty of
# each clock gate and the structure's counts. Used on release 1.2's final
# database with sign-off's extraction, and on a trial database with
# parasitics from its own global routing.
#
# Environment:
#   CSU_ODB         database
#   CSU_SIGNOFF     a sign-off run folder whose power check gives the macro
#                   views and port loads (power/) and, unless CSU_ACTIVITY
#                   names another file, the workload's activity of this
#                   database's netlist (activity/activity.tcl)
#   CSU_ACTIVITY    the workload's activity of this database's netlist
#   CSU_PARASITICS  spef: read CSU_SPEF (tt); guides: the database's global
#                   routes; route: global routing in this session
#   CSU_SPEF        tt parasitics, for spef
#   CSU_THREADS     threads for route (default 4)
#   CSU_OUT         output folder: parts.tsv, gates.tsv, counts.tsv,
#                   instances.tsv, summary.txt
# Any missing input, unannotated pin share over 5% or unknown part ends with
# exit 1.

proc fail {message} {
  puts "clock_power: FAIL $message"
  exit 1
}
foreach name {CSU_ODB CSU_SIGNOFF CSU_PARASITICS CSU_OUT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set run $::env(CSU_SIGNOFF)
set out $::env(CSU_OUT)
set mode $::env(CSU_PARASITICS)
set activity [expr {[info exists ::env(CSU_ACTIVITY)] ? $::env(CSU_ACTIVITY) : "$run/activity/activity.tcl"}]
foreach file [list $::env(CSU_ODB) $run/power/macro0.lib $run/power/macro1.lib \
                   $run/power/ports.sdc $activity] {
  if {![file readable $file]} { fail "cannot read $file" }
}
file mkdir $out
set pdk [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]

foreach lib [list $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
               $run/power/macro0.lib $run/power/macro1.lib] {
  read_liberty $lib
}
read_db $::env(CSU_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/sky130hd
switch -- $mode {
  spef {
    if {![info exists ::env(CSU_SPEF)] || ![file readable $::env(CSU_SPEF)]} { fail "CSU_SPEF is not readable" }
    set divider /
    set stream [open $::env(CSU_SPEF)]
    while {[gets $stream line] >= 0} {
      if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $stream
    sta::set_path_divider $divider
    read_spef $::env(CSU_SPEF)
    sta::set_path_divider /
  }
  guides - route {
    # The platform's wire values at tt, as the flow uses them
    source $platform/setRC.tcl
    if {$mode eq "route"} {
      set threads [expr {[info exists ::env(CSU_THREADS)] ? $::env(CSU_THREADS) : 4}]
      set_thread_count $threads
      # The flow's layer adjustments and layers (flow/global_route.tcl)
      set_global_routing_layer_adjustment met1 0.45
      set_global_routing_layer_adjustment met2 0.35
      set_global_routing_layer_adjustment met3 0.10
      set_global_routing_layer_adjustment met4 0.10
      set_routing_layers -signal met1-met4 -clock met3-met4
      # Routed wires of the database are dropped first, so that the router
      # sees every net as unrouted.
      set wires 0
      foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr wires }
      }
      puts "clock_power: $wires routed wires dropped"
      global_route -allow_congestion
    }
    estimate_parasitics -global_routing
  }
  default { fail "CSU_PARASITICS is $mode, not spef, guides or route" }
}

# Ports and activity as sign-off's power check sets them
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $activity

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Walk from the clock ports through buffers, inverters, the clock muxes and
# the clock gates. Every other load on a clock net is a sink.
array set part {}
array set depth {}
array set sink {}
set visited [dict create]

proc kind {master} {
  if {[$master isBlock]} { return sink }
  set name [$master getName]
  if {[regexp {__sdlclkp_|__dlclkp_} $name]} { return gate }
  if {[regexp {__diode_} $name]} { return diode }
  if {[regexp {__mux2_} $name]} { return mux }
  if {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s[0-9]+|clkinvlp)_[0-9]+$} $name]} { return buffer }
  return sink
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}

# Depth counts the buffers below a tap that are not balance pads.
proc walk {net stage} {
  global part depth sink visited
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    set k [kind [$inst getMaster]]
    if {$k eq "diode"} continue
    if {$k eq "sink"} {
      set sink($name) [[$iterm getMTerm] getName]
      continue
    }
    # Only the clock input of a gate or a mux carries the clock
    if {$k eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} continue
    if {$k eq "mux" && [[$iterm getMTerm] getName] ni {A0 A1}} continue
    if {[dict exists $visited $name]} continue
    dict set visited $name 1
    set next $stage
    if {$k eq "mux"} {
      set part($name) root
    } elseif {$k eq "gate"} {
      set part($name) gate
    } elseif {[regexp {^clk_scan_feed_} $name]} {
      set part($name) root
    } elseif {[regexp {^clk_[a-z]+_(trunk_.*|tap_[0-9]+)$} $name]} {
      set part($name) trunk
      set next 0
    } elseif {[regexp {_pad_[0-9]+$} $name]} {
      set part($name) pad
    } else {
      incr next
      set part($name) stage
      set depth($name) $next
    }
    set output [output_net $inst]
    if {$output ne ""} { walk $output $next }
  }
}
foreach port {clk_scan clk_core clk_smp clk_host} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { fail "no port $port" }
  walk [$bterm getNet] 0
}

# A buffer whose net reaches a sink directly is a leaf buffer; a gate's
# part stays gate. Stage buffers are numbered from the tap.
proc db_name {inst} { return [string map {\\ {}} [$inst getName]] }
array set db_inst {}
foreach inst [$block getInsts] { set db_inst([db_name $inst]) $inst }
proc drives_sink {inst} {
  global sink
  set net [output_net $inst]
  if {$net eq ""} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [info exists sink([db_name [$iterm getInst]])]} { return 1 }
  }
  return 0
}
foreach name [array names part] {
  if {$part($name) ne "stage"} continue
  set inst $db_inst($name)
  if {[drives_sink $inst]} {
    set part($name) leaf
  } elseif {$depth($name) == 1} {
    set part($name) first
  } elseif {$depth($name) == 2} {
    set part($name) second
  } else {
    set part($name) further
  }
}

# ----------------------------------------------------------------------------
# Power by instance
# ----------------------------------------------------------------------------

proc pin_name {pin} { return [string map {\\ {}} [get_full_name $pin]] }

set scene [sta::cmd_scene]
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tpart\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
array set sum {}
set cells 0.0
set macros 0.0
set pins 0
set unannotated 0
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  set sta_inst($name) $inst
  set power [sta::instance_power $inst $scene]
  if {[string match *sram* $cell]} {
    set macros [expr {$macros + [lindex $power 3]}]
    set p macro
  } else {
    set cells [expr {$cells + [lindex $power 3]}]
    if {[info exists part($name)]} {
      set p $part($name)
    } elseif {[info exists sink($name)]} {
      set p register
    } else {
      set p other
    }
  }
  puts $table [join [list $name $cell $p {*}$power] \t]
  foreach index {0 1 2} key {internal switching leakage} {
    set sum($p,$key) [expr {[lindex $power $index] + ([info exists sum($p,$key)] ? $sum($p,$key) : 0.0)}]
  }
  set sum($p,count) [expr {1 + ([info exists sum($p,count)] ? $sum($p,count) : 0)}]
  if {[$inst liberty_cell] ne "NULL"} {
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
      incr pins
      if {[lindex [get_property $pin activity] 2] ne "user"} { incr unannotated }
    }
  }
}
close $table
if {$pins == 0} { fail "no pins" }
set share [expr {100.0 * $unannotated / $pins}]
if {$share > 5.0} { fail [format "%.2f%% of %d pins have no activity of the workload" $share $pins] }

# Registers' clock pins: their internal power with only the clock pin
# toggling, every other pin of the sinks held still
set clock_internal 0.0
foreach name [array names sink] {
  if {![info exists sta_inst($name)]} { fail "sink $name is not in the timing network" }
  set inst $sta_inst($name)
  if {[string match *sram* [get_property $inst ref_name]]} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[get_property $pin lib_pin_name] eq $sink($name)} continue
    sta::set_power_pin_activity $pin 0 0
  }
}
foreach name [array names sink] {
  set inst $sta_inst($name)
  if {[string match *sram* [get_property $inst ref_name]]} continue
  set clock_internal [expr {$clock_internal + [lindex [sta::instance_power $inst $scene] 0]}]
}

# ----------------------------------------------------------------------------
# Gates: duty of each enable and the registers behind it
# ----------------------------------------------------------------------------

proc rate {name pin} {
  global sta_inst
  foreach object [get_pins -quiet -of_objects $sta_inst($name)] {
    if {[get_property $object lib_pin_name] eq $pin} { return [lindex [get_property $object activity] 0] }
  }
  fail "no pin $pin on $name"
}
array set gate_group {}
foreach name [array names part] {
  if {$part($name) ne "gate"} continue
  regsub {(_leaf|_copy)_[0-9]+$} $name {} group
  set clk [rate $name CLK]
  set gclk [rate $name GCLK]
  set open [expr {$clk > 0 ? $gclk / $clk : 0.0}]
  # Registers below the gate, through any leaf buffers
  set count 0
  set pending [list [output_net $db_inst($name)]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [db_name [$iterm getInst]]
      if {[info exists sink($load)]} { incr count } elseif {[info exists part($load)]} {
        lappend pending [output_net [$iterm getInst]]
      }
    }
  }
  lappend gate_group($group) [list $open $count]
}
set stream [open $out/gates.tsv w]
puts $stream "gate\tcopies\tregisters\topen_min\topen_max"
foreach group [lsort [array names gate_group]] {
  set opens [lmap item $gate_group($group) {lindex $item 0}]
  set registers 0
  foreach item $gate_group($group) { incr registers [lindex $item 1] }
  puts $stream [format "%s\t%d\t%d\t%.4f\t%.4f" $group [llength $gate_group($group)] $registers \
    [tcl::mathfunc::min {*}$opens] [tcl::mathfunc::max {*}$opens]]
}
close $stream

# ----------------------------------------------------------------------------
# Parts
# ----------------------------------------------------------------------------

set stream [open $out/parts.tsv w]
puts $stream "part\tcount\tinternal_mw\tswitching_mw\tleakage_mw"
foreach p {root trunk first second further pad gate leaf register other} {
  if {![info exists sum($p,count)]} {
    puts $stream "$p\t0\t0\t0\t0"
    continue
  }
  puts $stream [format "%s\t%d\t%.4f\t%.4f\t%.4f" $p $sum($p,count) \
    [expr {$sum($p,internal) * 1e3}] [expr {$sum($p,switching) * 1e3}] [expr {$sum($p,leakage) * 1e3}]]
}
puts $stream [format "register_clock_pins\t%d\t%.4f\t0\t0" [array size sink] [expr {$clock_internal * 1e3}]]
close $stream

set stream [open $out/summary.txt w]
puts $stream [format "standard_cell_mw\t%.4f" [expr {$cells * 1e3}]]
puts $stream [format "macro_view_mw\t%.4f" [expr {$macros * 1e3}]]
puts $stream [format "pins\t%d\nunannotated_pct\t%.3f" $pins $share]
puts $stream "parasitics\t$mode"
close $stream
puts [format "clock_power: standard cells %.4f mW, macro views %.4f mW, %d sinks, unannotated %.2f%%" \
  [expr {$cells * 1e3}] [expr {$macros * 1e3}] [array size sink] $share]
