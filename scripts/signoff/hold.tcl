# ============================================================================
# hold.tcl               Hold slack and hold-buffer area of one session
# ============================================================================

set check hold
source [file dirname [info script]]/session.tcl
set mode [expr {[info exists ::env(CSU_MODE)] ? $::env(CSU_MODE) : "mode"}]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set slack_limit 0.0
set area_limit 8.0

set failed 0
proc result {ok name detail} {
  global failed
  if {!$ok} { incr failed }
  puts [format "%-4s  %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# ----------------------------------------------------------------------------
# Hold-buffer area
# ----------------------------------------------------------------------------

# Hold buffers are the cells that repair_timing -hold names hold*, in the
# flow or in an ECO round, and every other delay cell (dlygate, dlymetal,
# clkdlybuf) on a data path. The port buffers of buffer_ports (input*,
# output*) are clkdlybuf cells too and are left out. Standard-cell area
# leaves out well taps, fill and decap cells. The area is the same in every
# session, so only the one with CSU_HOLD_AREA at 1 measures it.
if {[info exists ::env(CSU_HOLD_AREA)] && $::env(CSU_HOLD_AREA)} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cell_area 0.0
  set hold_area 0.0
  set named 0
  set delay 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match *decap* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      incr named
    } elseif {[regexp {__(dlygate|dlymetal|clkdlybuf)} [$master getName]] && ![regexp {^(input|output)\d+$} [$inst getName]]} {
      set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
      if {[get_property $output clocks] ne ""} continue
      incr delay
    } else {
      continue
    }
    set hold_area [expr {$hold_area + $area}]
  }
  set share [expr {100.0 * $hold_area / $cell_area}]
  result [expr {$share < $area_limit}] hold_area \
    [format "%.0f um2 of %.0f um2 standard-cell area, %.2f%% (limit under %.0f%%), %d hold* cells, %d other delay cells" \
      $hold_area $cell_area $share $area_limit $named $delay]
}

# ----------------------------------------------------------------------------
# Hold slack
# ----------------------------------------------------------------------------

set misses 0
foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_limit] {
  if {[$end slack] < 0} { incr misses }
}
set worst [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
if {$worst eq ""} {
  result 0 hold/$mode/$corner "no constrained hold path"
} else {
  set slack [expr {1e9 * [$worst slack]}]
  result [expr {$slack >= $slack_limit}] hold/$mode/$corner \
    [format "worst %.3f ns at %s, %d endpoints below 0" $slack [get_full_name [$worst pin]] $misses]
}

exit [expr {$failed ? 1 : 0}]
