# ============================================================================
# flow.sdc               Flow constraints from the clock tree on
# ============================================================================

# The functional constraints with the scan enable left free, so that hold
# repair also covers the shift paths from each scan flop to the next. The
# sign-off modes hold scan_en at 0 or 1 by case analysis.
source [file join [file dirname [info script]] func.sdc]
unset_case_analysis [get_ports scan_en]

# In shift mode clk_scan drives all three trees, and the host outputs are
# timed against the mean arrival over all of them, up to 0.5 ns after
# clk_host's own. The flow holds those outputs 0.5 ns longer.
set_output_delay {*}[at_mean_arrival clk_host] -min 0.5 [get_ports {host_ack host_rdata[*]}]
