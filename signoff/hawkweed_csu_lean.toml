# ==============================================================================
# hawkweed_csu_lean.toml             Sign-off of release 1.5
# ==============================================================================

include = ["signoff/hawkweed_csu.limits.toml", "signoff/hawkweed_csu_common.toml"]

# Release 1.4's function: release 1.2's patched copy with the mends of
# release 1.4 (make mend-source), its paths as seen from the repository's
# root.
design = "build/mend/design.json"

# The variant lean_fix is the second repair round (make lean-fix) on the
# first one, lean_eco (make lean), which starts from the routed database of
# the variant lean, whose synthesis, floorplan and placement are
# release 1.4's (variant mend). make extracts the routed database with
# -D variant=lean, and a database of an earlier stage is named with
# -D variant=lean -D stage=5_1_grt.
[vars]
work    = "build/flow"
variant = "lean_fix"
stage   = "6_final"
routed  = "lean"

[files]
synth = "$work/results/sky130hd/hawkweed_csu/mend/1_2_yosys.v"
odb   = "$work/results/sky130hd/hawkweed_csu/$variant/$stage.odb"
gds   = "$work/results/sky130hd/hawkweed_csu/$variant/6_final.gds"

# The repair rounds resize cells, add hold buffers, swap pins and buffer
# output ports over the slew limit. Pins and outline stay as routed. The
# clock trees stay as routed except where the second round (flow/
# lean_fix.tcl) evens the skew over clk_core and clk_smp: it makes one
# second-stage buffer of clk_smp larger.
[frozen]
start  = "$work/results/sky130hd/hawkweed_csu/$routed/6_final.odb"
keep   = ["clock_tree", "logic", "pins", "outline"]
except = ["clk_smp_stage_4"]
reason = "the skew over the sinks of clk_core and clk_smp at extraction was 0.635 ns at ss: the second repair round makes the second-stage buffer above the latest clk_smp leaves a clkbuf_4, the smallest change to the routed tree that brings it under the target"

# Static IR drop is a target at ss. The power check runs at that corner, so
# its power figures here are at ss too. The standard-cell power at tt comes
# from hawkweed_csu_lean_tt.toml.
[power]
corner = "ss_100C_1v60"
