# ============================================================================
# clock_tree.tcl         Insertion delay, skew and stage delays at ss
# ============================================================================

set check clock_tree
set ::env(CSU_CORNER) ss_100C_1v60
set ::env(CSU_SDC) constraints/func.sdc
source [file dirname [info script]]/session.tcl

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set domains {clk_core clk_smp}
set insertion_limit 3.5
set skew_limit 0.6

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

set failed 0
proc result {ok name detail} {
  global failed
  if {!$ok} { incr failed }
  puts [format "%-4s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}
proc figure {name detail} {
  puts [format "      %-22s %s" $name $detail]
}
proc spread {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# Late arrival (ns, derates of the SDC included) at a pin of the rising edge
# at the clock source, as {clock arrival path}. An inverting stage turns it
# into a falling edge at the pin, so both transitions are searched.
proc rising_edge_arrival {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $transition max]
    if {$path eq "NULL"} continue
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
    set arrival [expr {1e9 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
    if {$found eq "" || $arrival > [lindex $found 1]} { set found [list $clock $arrival $path] }
  }
  return $found
}

# The arrival queries find nothing until the timer has run once, which this
# report does.
report_worst_slack -max -digits 3

# Sinks are the clock pins of flops, latches and macros. Clock gates are
# stages of the tree, and a macro clock pin that is tied off has no arrival.
set sinks [dict create]
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set found [rising_edge_arrival $pin]
  if {$found eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict lappend sinks [lindex $found 0] [list $pin [lindex $found 1] [lindex $found 2]]
}
set counts [lmap clock [lsort [dict keys $sinks]] {format "%s %d" $clock [llength [dict get $sinks $clock]]}]
figure sinks "[join $counts {, }], without a clock arrival [llength $unclocked]"
if {[llength $unclocked]} {
  figure unclocked [join [lsort $unclocked] {, }]
}

# ----------------------------------------------------------------------------
# Insertion delay and skew per domain
# ----------------------------------------------------------------------------

# Skew is the spread of the late arrivals over the sinks of a domain.
foreach clock $domains {
  if {![dict exists $sinks $clock]} {
    result 0 insertion/$clock "no sink has a $clock arrival"
    continue
  }
  set arrivals [lmap sink [dict get $sinks $clock] {lindex $sink 1}]
  lassign [spread $arrivals] low mean high
  set latest [lindex [lsort -real -index 1 [dict get $sinks $clock]] end]
  result [expr {$high <= $insertion_limit}] insertion/$clock \
    [format "min %.3f mean %.3f max %.3f ns (limit %.1f), latest %s" \
      $low $mean $high $insertion_limit [get_full_name [lindex $latest 0]]]
  result [expr {$high - $low <= $skew_limit}] skew/$clock \
    [format "%.3f ns over %d sinks (limit %.1f)" [expr {$high - $low}] [llength $arrivals] $skew_limit]
}

# Across the boundary the spread is taken over the sinks of both domains
# together, which bounds the skew of every launch and capture pair.
set arrivals {}
foreach clock $domains {
  if {[dict exists $sinks $clock]} {
    lappend arrivals {*}[lmap sink [dict get $sinks $clock] {lindex $sink 1}]
  }
}
if {[llength $arrivals] > 0} {
  lassign [spread $arrivals] low mean high
  result [expr {$high - $low <= $skew_limit}] skew/[join $domains /] \
    [format "%.3f ns over the sinks of both domains, max arrival minus min (limit %.1f)" \
      [expr {$high - $low}] $skew_limit]
}

# ----------------------------------------------------------------------------
# Stage delays
# ----------------------------------------------------------------------------

# Stages of each sink's latest path: port to clock mux output, mux to the
# output of the last trunk cell (NAME_trunk_*), and from there through the
# tap cell (NAME_tap_*), clock gate and leaf buffers to the sink.
foreach clock $domains {
  if {![dict exists $sinks $clock]} continue
  set stage_input {}
  set stage_trunk {}
  set stage_leaf {}
  foreach sink [dict get $sinks $clock] {
    lassign $sink pin arrival path
    set mux ""
    set tap ""
    foreach step [$path pins] {
      if {![$step is_driver] || [$step is_top_level_port]} continue
      set instance [$step instance]
      if {$tap eq "" && [string match ${clock}_trunk_* [get_full_name $instance]]} { set tap $step }
      if {[string match *__mux2_* [get_property $instance ref_name]]} { set mux $step }
    }
    if {$mux eq ""} continue
    if {![info exists stage_arrival($mux)]} { set stage_arrival($mux) [lindex [rising_edge_arrival $mux] 1] }
    lappend stage_input $stage_arrival($mux)
    if {$tap eq ""} continue
    if {![info exists stage_arrival($tap)]} { set stage_arrival($tap) [lindex [rising_edge_arrival $tap] 1] }
    lappend stage_trunk [expr {$stage_arrival($tap) - $stage_arrival($mux)}]
    lappend stage_leaf [expr {$arrival - $stage_arrival($tap)}]
  }
  if {[llength $stage_input] == 0} {
    figure stage/$clock "unavailable: no clock mux on the paths to the sinks"
    continue
  }
  figure stage/$clock [format "input and clock mux  min %.3f mean %.3f max %.3f ns" {*}[spread $stage_input]]
  if {[llength $stage_trunk] == 0} {
    figure stage/$clock "trunk, tap to leaf   unavailable: no ${clock}_trunk_* cell on the paths to the sinks"
    continue
  }
  figure stage/$clock [format "trunk                min %.3f mean %.3f max %.3f ns" {*}[spread $stage_trunk]]
  figure stage/$clock [format "tap to leaf          min %.3f mean %.3f max %.3f ns" {*}[spread $stage_leaf]]
  if {[llength $stage_trunk] < [llength $stage_input]} {
    figure stage/$clock "[expr {[llength $stage_input] - [llength $stage_trunk]}] sinks have no trunk tap on their path"
  }
}

puts "clock_tree: [expr {$failed ? "FAIL ($failed)" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
