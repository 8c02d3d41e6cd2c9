# ============================================================================
# flow.sdc               Flow constraints from the clock tree on
# ============================================================================

# The functional constraints with the scan enable left free, so that hold
# repair also covers the shift paths from each scan flop to the next. The
# sign-off modes hold scan_en at 0 or 1 by case analysis.
source [file join [file dirname [info script]] func.sdc]
unset_case_analysis [get_ports scan_en]
