# ==============================================================================
# hawkweed_csu.toml                  Sign-off configuration of hawkweed_csu
# ==============================================================================

include = ["signoff/hawkweed_csu.limits.toml", "signoff/hawkweed_csu_common.toml"]
design  = "design.json"

# The flow's work folder, and the flow variant whose layout is signed off.
# The variant eco is the ECO round on the routed database of base (make
# eco), which extracts base first with -D variant=base.
[vars]
work    = "build/flow"
variant = "eco"

[files]
synth = "$work/results/sky130hd/hawkweed_csu/base/1_2_yosys.v"
odb   = "$work/results/sky130hd/hawkweed_csu/$variant/6_final.odb"
gds   = "$work/results/sky130hd/hawkweed_csu/$variant/6_final.gds"

# The ECO round resizes cells, adds hold buffers and swaps pins on the
# routed database. Its clock trees, pins and outline stay as routed.
[frozen]
start = "$work/results/sky130hd/hawkweed_csu/base/6_final.odb"
keep  = ["clock_tree", "logic", "pins", "outline"]

