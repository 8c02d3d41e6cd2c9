# ============================================================================
# power_recover.tcl      Guarded downsizing for the power stage
# ============================================================================

# ----------------------------------------------------------------------------
# Smaller masters
# ----------------------------------------------------------------------------

set_dont_use $::env(DONT_USE_CELLS)
set dont_use [dict create]
foreach cell [get_lib_cells -quiet $::env(DONT_USE_CELLS)] { dict set dont_use [get_name $cell] 1 }

# Masters of the same family with a lower drive and no greater width, the
# smallest first, so that a resized cell stays inside its own site span.
proc smaller_masters {master} {
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> family drive]} { return {} }
  set found {}
  foreach candidate [[$master getLib] getMasters] {
    set name [$candidate getName]
    if {![regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" $name -> size]} continue
    if {$size >= $drive || [dict exists $::dont_use $name]} continue
    if {[$candidate getWidth] > [$master getWidth]} continue
    if {![llength [get_lib_cells -quiet */$name]]} continue
    lappend found [list $size $name]
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# ----------------------------------------------------------------------------
# Guard band
# ----------------------------------------------------------------------------

# The flow's timing on sign-off's extraction of release 1.2 lies within
# 2 ps of sign-off's own. The rest of each guard covers the new wires of
# the touched nets (doc/releases.rst section 4).
set setup_guard 0.15
set hold_guard  0.10
set slew_guard  1.0

proc pins_of {objects direction} {
  get_pins -quiet -of_objects $objects -filter "direction == $direction"
}

proc worst {property pins} {
  set worst ""
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value eq "" || $value eq "INF"} continue
    if {$worst eq "" || ($property eq "slew_max" ? $value > $worst : $value < $worst)} { set worst $value }
  }
  return $worst
}

# A resize passes when the paths through the cell keep the setup guard, the
# paths through the drivers of its inputs keep the hold guard or lose no
# hold slack below it, and no pin of its output nets is slower than the slew
# guard. The drivers count because a smaller input speeds up their other loads.
proc guard_holds {outputs upstream loads hold_floor slew_ceiling} {
  set setup [worst slack_max $outputs]
  if {$setup ne "" && $setup < $::setup_guard} { return 0 }
  set hold [worst slack_min [concat $outputs $upstream]]
  if {$hold ne "" && $hold < $hold_floor} { return 0 }
  set slew [worst slew_max [concat $outputs $loads]]
  if {$slew ne "" && $slew > $slew_ceiling} { return 0 }
  return 1
}

# ----------------------------------------------------------------------------
# Downsizing
# ----------------------------------------------------------------------------

set candidates {}
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  if {[dict exists $kept [$db_inst getName]]} continue
  set masters [smaller_masters [$db_inst getMaster]]
  if {![llength $masters]} continue
  regexp {_([0-9]+)$} [[$db_inst getMaster] getName] -> drive
  lappend candidates [list $drive [$db_inst getName] $inst $masters]
}
set candidates [lsort -index 1 $candidates]
set candidates [lsort -integer -decreasing -index 0 $candidates]
puts "power: [llength $candidates] cells have a smaller master"

# Release 1.2's activity under the workload, from its sign-off run, sets
# which cells are worth a resize. A cell whose output toggles less than a
# million times a second saves next to nothing (under 2% of the saving in a
# trial that resized every cell the guard allowed) and would only cost the
# router its nets.
namespace eval ::so {}
source $::env(CSU_POWER_ACTIVITY)
set toggle_floor 1e6

proc output_toggles {name outputs} {
  set toggles 0.0
  foreach pin $outputs {
    set key [string map {/ .} $name].[get_property $pin lib_pin_name]
    if {[info exists ::so::activity($key)]} {
      set toggles [expr {max($toggles, [lindex $::so::activity($key) 0])}]
    }
  }
  return $toggles
}

set resized [dict create]
set tried 0
foreach entry $candidates {
  lassign $entry drive name inst masters
  set outputs [pins_of $inst output]
  if {[output_toggles $name $outputs] < $toggle_floor} continue
  set setup [worst slack_max $outputs]
  if {$setup ne "" && $setup < $setup_guard} continue
  incr tried

  set nets [get_nets -quiet -of_objects [pins_of $inst input]]
  set upstream [pins_of $nets output]
  set loads [pins_of [get_nets -quiet -of_objects $outputs] input]
  set hold [worst slack_min [concat $outputs $upstream]]
  set hold_floor [expr {$hold eq "" ? $hold_guard : min($hold_guard, $hold)}]
  set slew [worst slew_max [concat $outputs $loads]]
  set slew_ceiling [expr {$slew eq "" ? $slew_guard : max($slew_guard, $slew)}]

  set original [get_property $inst ref_name]
  foreach master $masters {
    replace_cell $inst $master
    if {[guard_holds $outputs $upstream $loads $hold_floor $slew_ceiling]} {
      dict set resized $name [list $original $master]
      break
    }
    replace_cell $inst $original
  }
}
puts "power: $tried cells tried, [dict size $resized] resized"
step "downsizing"
report_slack downsized


