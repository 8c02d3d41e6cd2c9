# ==============================================================================
# hawkweed_csu_power.toml            Sign-off of the power recovery ECO
# ==============================================================================

include = ["signoff/hawkweed_csu.limits.toml", "signoff/hawkweed_csu_common.toml"]

# Release 1.2's patched copy of the repository (make qualify-source). The
# power stage changes no logic, so its RTL, bench and cases are release
# 1.2's, and so is the synthesized netlist that equivalence starts from.
design = "build/qualify/design.json"

# The stage 6_1_recover is flow/power.tcl's recovery on release 1.2's final
# database, which make power extracts with -D stage=6_1_recover before the
# repair round decides whether it has anything to do.
[vars]
work  = "build/flow"
stage = "6_final"

[files]
synth = "$work/results/sky130hd/hawkweed_csu/qualify/1_2_yosys.v"
odb   = "$work/results/sky130hd/hawkweed_csu/power/$stage.odb"
gds   = "$work/results/sky130hd/hawkweed_csu/power/6_final.gds"

# Release 1.2's final database is the start. Cells are resized in place and
# their nets routed again, so placement and base_layers are not kept.
[frozen]
start = "$work/results/sky130hd/hawkweed_csu/qualify/6_final.odb"
keep  = ["clock_tree", "logic", "pins", "outline"]

# ------------------------------------------------------------------------------
# Power goal
# ------------------------------------------------------------------------------

# Standard-cell power at most 90% of release 1.2's, both figures from
# sign-off's power check at tt with the workload's activity. Release 1.2's
# exact figures (run R22, equal to R21) are power_mw 124.51797673 and
# macro_power_mw 81.33380792, so its standard cells draw 43.18416881 mW.
[[goal]]
figure = "standard_cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 38.86575193
