# ==============================================================================
# hawkweed_csu_lean_tt.toml          Power of release 1.5 at tt
# ==============================================================================

include = ["signoff/hawkweed_csu.limits.toml", "signoff/hawkweed_csu_common.toml"]

# The same design and layout as hawkweed_csu_lean.toml, whose power and IR
# checks run at ss. This file is run with --only bench,placement,power,goals
# for the power goal, which is defined at tt (bench and placement measure the
# other goals' figures).
design = "build/mend/design.json"

[vars]
work    = "build/flow"
variant = "lean_fix"

[files]
synth = "$work/results/sky130hd/hawkweed_csu/mend/1_2_yosys.v"
odb   = "$work/results/sky130hd/hawkweed_csu/$variant/6_final.odb"
gds   = "$work/results/sky130hd/hawkweed_csu/$variant/6_final.gds"

[power]
corner = "tt_025C_1v80"

# ------------------------------------------------------------------------------
# Power goal
# ------------------------------------------------------------------------------

# Standard-cell power at most 90% of release 1.2's, both figures from
# sign-off's power check at tt with the workload's activity. Release 1.2's
# standard cells draw 43.18416881 mW (power_mw 124.51797673 less
# macro_power_mw 81.33380792, run R22).
[[goal]]
figure = "standard_cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 38.86575193
