# ==============================================================================
# hawkweed_csu_release2.toml         Sign-off of release 2.0
# ==============================================================================

include = ["signoff/hawkweed_csu.limits.toml", "signoff/hawkweed_csu_common.toml"]

# Release 2.0 implements release 1.2's function again through the whole
# flow (flow variant release2, make release2), so its RTL, bench and cases
# are release 1.2's patched copy (make qualify-source), and so is the
# synthesized netlist that equivalence starts from.
design = "build/qualify/design.json"

# A trial ends at global routing (-D stage=5_1_grt); the signed-off
# database is the repair round's.
[vars]
work  = "build/flow"
stage = "6_final"

[files]
synth = "$work/results/sky130hd/hawkweed_csu/qualify/1_2_yosys.v"
odb   = "$work/results/sky130hd/hawkweed_csu/release2/$stage.odb"
gds   = "$work/results/sky130hd/hawkweed_csu/release2/6_final.gds"

# Release 1.2's final database is the reference of the outline and the
# pins, which release 2.0 copies (flow/release2/floorplan.tcl). Every cell
# is placed and the clock trees built anew, so neither is kept; equivalence
# with release 1.2's synthesized netlist and the RTL judges the logic.
[frozen]
start = "$work/results/sky130hd/hawkweed_csu/qualify/6_final.odb"
keep  = ["pins", "outline"]

# ------------------------------------------------------------------------------
# Power goal
# ------------------------------------------------------------------------------

# Release 1.3's goal, unchanged: standard-cell power at most 90% of release
# 1.2's, both from sign-off's power check at tt with the workload's
# activity. Release 1.2's exact figures (run R22, equal to R21 and R26) are
# power_mw 124.51797673 and macro_power_mw 81.33380792, so its standard
# cells draw 43.18416881 mW.
[[goal]]
figure = "standard_cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 38.86575193
