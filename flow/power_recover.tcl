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

# ----------------------------------------------------------------------------
# Cells beside held metal
# ----------------------------------------------------------------------------

# A pin under a held li1 or met1 shape of a trunk-rule net may have no
# access left once its net is routed again (a trial ended with two met1
# shorts against a tap net), so a cell is not resized when a pin of any of
# its nets lies within 1 um of such a shape.
set dbu [$block getDbUnitsPerMicron]
set bucket [expr {10 * $dbu}]
set clearance [expr {1 * $dbu}]
set held_boxes [dict create]
foreach net $held_nets {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getVia] }
        set via [$via getBottomLayer]
        set layer [$via getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer ni {li1 met1}} continue
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      for {set i [expr {[$box xMin] / $bucket}]} {$i <= [$box xMax] / $bucket} {incr i} {
        for {set j [expr {[$box yMin] / $bucket}]} {$j <= [$box yMax] / $bucket} {incr j} {
          dict lappend held_boxes "$i $j" $rect
        }
      }
    }
  }
}

proc near_held_metal {rect} {
  lassign $rect x0 y0 x1 y1
  set x0 [expr {$x0 - $::clearance}]
  set y0 [expr {$y0 - $::clearance}]
  set x1 [expr {$x1 + $::clearance}]
  set y1 [expr {$y1 + $::clearance}]
  for {set i [expr {$x0 / $::bucket}]} {$i <= $x1 / $::bucket} {incr i} {
    for {set j [expr {$y0 / $::bucket}]} {$j <= $y1 / $::bucket} {incr j} {
      if {![dict exists $::held_boxes "$i $j"]} continue
      foreach box [dict get $::held_boxes "$i $j"] {
        lassign $box a0 b0 a1 b1
        if {$a0 <= $x1 && $a1 >= $x0 && $b0 <= $y1 && $b1 >= $y0} { return 1 }
      }
    }
  }
  return 0
}

proc pins_near_held_metal {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach pin [$net getITerms] {
      set box [$pin getBBox]
      if {[near_held_metal [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} { return 1 }
    }
  }
  return 0
}

set resized [dict create]
set tried 0
set beside_held 0
foreach entry $candidates {
  lassign $entry drive name inst masters
  set outputs [pins_of $inst output]
  if {[output_toggles $name $outputs] < $toggle_floor} continue
  set setup [worst slack_max $outputs]
  if {$setup ne "" && $setup < $setup_guard} continue
  if {[pins_near_held_metal [$block findInst $name]]} {
    incr beside_held
    continue
  }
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
puts "power: $beside_held cells beside held metal left out, $tried cells tried, [dict size $resized] resized"
step "downsizing"
report_slack downsized


