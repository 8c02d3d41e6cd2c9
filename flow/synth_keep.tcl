# ============================================================================
# synth_keep.tcl         Lane hierarchy kept through synthesis
# ============================================================================

# Flat synthesis merges the equal copies of the broadcast sample that each
# lane registers, so csu_lane keeps its hierarchy. The slang frontend names
# every instance's module apart (csu_lane$hawkweed_csu.lane[0].u_lane).
setattr -mod -set keep_hierarchy 1 {csu_lane$*}
tee -o $::env(REPORTS_DIR)/synth_kept_modules.txt select -list-mod A:keep_hierarchy=1
