# ============================================================================
# clock_slew.tcl         Slew at every clock-tree pin of one session
# ============================================================================

# The SDC's clock-path limits are recorded as it is read, and then applied
# by this script to every pin that carries a limited clock.
set check clock_slew
set clock_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lindex [lsearch -all -inline -regexp $args {^[0-9.]+$}] 0]
    foreach clock [lindex $args end] {
      lappend ::clock_limits [get_name $clock] $value
    }
  }
  sdc_set_max_transition {*}$args
}

source [file dirname [info script]]/session.tcl
set mode [expr {[info exists ::env(CSU_MODE)] ? $::env(CSU_MODE) : "mode"}]
set name slew/$mode/$corner

if {[llength $clock_limits] == 0} {
  puts [format "FAIL  %-26s the constraints set no clock-path slew limit" $name]
  exit 1
}

# Tightest limit for each clock
foreach {clock value} $clock_limits {
  if {![info exists limit($clock)] || $value < $limit($clock)} { set limit($clock) $value }
}

# ----------------------------------------------------------------------------
# Clock-tree pins
# ----------------------------------------------------------------------------

# Every instance pin that a limited clock reaches: ports of the tree's
# buffers, inverters, muxes and gates, and the clock pins of the sinks. The
# worse of the rise and fall slew is compared.
set pins 0
set over 0
set worst ""
set worst_margin 1e9
foreach pin [get_pins -hierarchical *] {
  set clocks [get_property $pin clocks]
  if {$clocks eq ""} continue
  set pin_limit ""
  foreach clock $clocks {
    set clock_name [get_name $clock]
    if {[info exists limit($clock_name)] && ($pin_limit eq "" || $limit($clock_name) < $pin_limit)} {
      set pin_limit $limit($clock_name)
    }
  }
  if {$pin_limit eq ""} continue
  incr pins
  set slew [get_property $pin slew_max]
  if {$slew > $pin_limit} { incr over }
  if {$pin_limit - $slew < $worst_margin} {
    set worst_margin [expr {$pin_limit - $slew}]
    set worst [format "%.3f ns at %s (limit %s)" $slew [get_full_name $pin] $pin_limit]
  }
}

set limits [lmap clock [lsort [array names limit]] {format "%s %s" $clock $limit($clock)}]
if {$pins == 0} {
  puts [format "FAIL  %-26s no pin carries a limited clock ([join $limits {, }] ns)" $name]
  exit 1
}
puts [format "%-4s  %-26s %d pins, %d over, worst %s" [expr {$over ? "FAIL" : "PASS"}] $name $pins $over $worst]
exit [expr {$over ? 1 : 0}]
