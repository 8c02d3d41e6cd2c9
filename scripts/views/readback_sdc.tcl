# ============================================================================
# readback_sdc.tcl       Hand-off netlist timed with one stand-alone SDC
# ============================================================================

# Inputs by environment: CSU_LIBS (Liberty files of one corner), CSU_NETLIST,
# CSU_SPEF, CSU_SDC (one stand-alone file) and CSU_PORTS (file written with
# the slack through each data port).
set check readback_sdc
foreach name {CSU_LIBS CSU_NETLIST CSU_SPEF CSU_SDC CSU_PORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "$check: FAIL $name is not set"
    exit 1
  }
}
foreach file [concat $::env(CSU_LIBS) [list $::env(CSU_NETLIST) $::env(CSU_SPEF) $::env(CSU_SDC)]] {
  if {![file readable $file]} {
    puts "$check: FAIL cannot read $file"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------

foreach lib $::env(CSU_LIBS) { read_liberty $lib }
read_verilog $::env(CSU_NETLIST)
link_design hawkweed_csu

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every message between the two marks fails the read-back.
puts "$check: constraints begin"
if {[catch { read_sdc $::env(CSU_SDC) } message]} {
  puts "$check: FAIL read_sdc: $message"
  exit 1
}
puts "$check: constraints end"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The SPEF names its own divider (|), and the reader maps it onto the
# netlist's escaped names with the default path divider left in place.
read_spef $::env(CSU_SPEF)
report_parasitic_annotation

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Recovery, removal and clock-gating checks are timed, as in sign-off.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

puts "$check: setup [format %.6f [worst_slack -max]]"
puts "$check: hold [format %.6f [worst_slack -min]]"
report_checks -path_delay max -format full_clock_expanded -digits 4
report_checks -path_delay min -format full_clock_expanded -digits 4

set stream [open $::env(CSU_PORTS) w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  puts $stream "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
close $stream
puts "$check: done"
