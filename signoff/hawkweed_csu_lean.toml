# ==============================================================================
# hawkweed_csu_lean.toml             Sign-off of release 1.5
# ==============================================================================

include = ["signoff/hawkweed_csu.limits.toml", "signoff/hawkweed_csu_common.toml"]

# Release 1.4's function: release 1.2's patched copy with the mends of
# release 1.4 (make mend-source), its paths as seen from the repository's
# root.
design = "build/mend/design.json"

# The variant lean_eco is the repair round (make lean) on the routed
# database of the variant lean, whose synthesis, floorplan and placement are
# release 1.4's (variant mend). make extracts the routed database with
# -D variant=lean, and a database of an earlier stage is named with
# -D variant=lean -D stage=5_1_grt.
[vars]
work    = "build/flow"
variant = "lean_eco"
stage   = "6_final"
routed  = "lean"

[files]
synth = "$work/results/sky130hd/hawkweed_csu/mend/1_2_yosys.v"
odb   = "$work/results/sky130hd/hawkweed_csu/$variant/$stage.odb"
gds   = "$work/results/sky130hd/hawkweed_csu/$variant/6_final.gds"

# The repair round resizes cells, adds hold buffers, swaps pins and buffers
# output ports over the slew limit; clock trees, pins and outline stay as
# routed.
[frozen]
start = "$work/results/sky130hd/hawkweed_csu/$routed/6_final.odb"
keep  = ["clock_tree", "logic", "pins", "outline"]

# Static IR drop is a target at ss. The power check runs at that corner, so
# its power figures here are at ss too. The standard-cell power at tt comes
# from hawkweed_csu_lean_tt.toml.
[power]
corner = "ss_100C_1v60"
