# ============================================================================
# resize.tcl             Test inputs opened for repair_design
# ============================================================================

# scan_en and scan_mode are held at 0 by the functional case analysis, so
# repair_design would leave each as one unbuffered net (scan_en reaches every
# scan flop and clock gate). Without the case analysis in this step both get
# their buffer trees. The constraints of the later stages hold them again.
unset_case_analysis [get_ports {scan_en scan_mode}]

# clk_scan is no clock of the functional constraints, and its buffers are
# built with the clock trees (clock_tree.tcl).
set_dont_touch [get_nets clk_scan]
