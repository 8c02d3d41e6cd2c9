# ==============================================================================
# hawkweed_csu_mend.toml             Sign-off of release 1.4
# ==============================================================================

include = ["signoff/hawkweed_csu.limits.toml", "signoff/hawkweed_csu_common.toml"]

# Release 1.2's patched copy with the mends of release 1.4 (make mend-source),
# its paths as seen from the repository's root.
design = "build/mend/design.json"

# The variant mend_eco is the repair round on the routed database of the
# variant mend (make mend), which extracts mend first with -D variant=mend.
[vars]
work    = "build/flow"
variant = "mend_eco"
routed  = "mend"

[files]
synth = "$work/results/sky130hd/hawkweed_csu/mend/1_2_yosys.v"
odb   = "$work/results/sky130hd/hawkweed_csu/$variant/6_final.odb"
gds   = "$work/results/sky130hd/hawkweed_csu/$variant/6_final.gds"

# The repair round resizes cells, adds hold buffers and swaps pins on the
# routed database. Its clock trees, pins and outline stay as routed.
[frozen]
start = "$work/results/sky130hd/hawkweed_csu/$routed/6_final.odb"
keep  = ["clock_tree", "logic", "pins", "outline"]

# Static IR drop is a target at ss. The power check runs at that corner, so
# its power figures here are at ss too. The standard-cell power at tt comes
# from hawkweed_csu_mend_tt.toml.
[power]
corner = "ss_100C_1v60"
