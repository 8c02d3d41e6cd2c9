# ============================================================================
# flow.sdc               Flow constraints from the clock tree on
# ============================================================================

# The functional constraints with the scan enable left free, so that hold
# repair also covers the shift paths from each scan flop to the next. The
# sign-off modes hold scan_en at 0 or 1 by case analysis.
source [file join [file dirname [info script]] func.sdc]
unset_case_analysis [get_ports scan_en]

# In shift mode clk_scan drives all three trees, and the host outputs are
# timed against the mean arrival over all of them, which the clk_core
# registers dominate. The flow holds those outputs for the largest gap
# between the mean arrivals of clk_core and clk_host over its corners and
# 0.8 ns more. The gap is taken once, when the tree is built, and grew by
# about 0.75 ns from there to the routed design in R13, where a fixed 0.5 ns
# left 0.445 ns of hold missing at ss.
proc largest_mean_gap {later earlier} {
  lassign [::clock_arrival::measure $later] name pins late
  lassign [::clock_arrival::measure $earlier] name pins early
  set gap 0.0
  dict for {corner time} $late {
    if {[dict exists $early $corner]} {
      set gap [expr {max($gap, [sta::time_sta_ui [expr {$time - [dict get $early $corner]}]])}]
    }
  }
  return $gap
}

set host_hold [expr {max(0.5, [largest_mean_gap clk_core clk_host] + 0.8)}]
puts "flow.sdc: host outputs held [format %.3f $host_hold] ns"
set_output_delay {*}[at_mean_arrival clk_host] -min $host_hold [get_ports {host_ack host_rdata[*]}]
