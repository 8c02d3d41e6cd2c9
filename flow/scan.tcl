# ============================================================================
# scan.tcl               Scan flop replacement before placement
# ============================================================================

# Flops become scan flops before placement, so that placed timing and area
# already include them. The chains are stitched after global placement.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace
report_dft_config
