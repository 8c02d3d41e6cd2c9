# ==============================================================================
# hawkweed_csu_mend.toml             Sign-off of release 1.4
# ==============================================================================

include = ["signoff/hawkweed_csu.limits.toml", "signoff/hawkweed_csu_common.toml"]

# Release 1.2's patched copy with the mends of release 1.4 (make mend-source),
# its paths as seen from the repository's root.
design = "build/mend/design.json"

# The variant mend_fix is the second repair round (make mend-fix) on the
# first one, mend_eco, which starts from the routed database of the variant
# mend. make extracts each start database with -D variant.
[vars]
work    = "build/flow"
variant = "mend_fix"
routed  = "mend"

[files]
synth = "$work/results/sky130hd/hawkweed_csu/mend/1_2_yosys.v"
odb   = "$work/results/sky130hd/hawkweed_csu/$variant/6_final.odb"
gds   = "$work/results/sky130hd/hawkweed_csu/$variant/6_final.gds"

# The two repair rounds resize cells, add hold buffers, swap pins and buffer
# one output port on the routed database. Pins and outline stay as routed.
# The clock trees stay as routed except where the second round (flow/
# mend_fix.tcl) evens clk_core's skew: it takes out the balance pads of the
# seven latest leaves, which then hang on their tap's net, and adds a delay
# cell in front of the four earliest sinks, which hang on three leaves.
[frozen]
start = "$work/results/sky130hd/hawkweed_csu/$routed/6_final.odb"
keep  = ["clock_tree", "logic", "pins", "outline"]
except = [
  "clk_core_leaf_149", "clk_core_leaf_159", "clk_core_leaf_161",
  "clk_core_leaf_162", "clk_core_leaf_163", "clk_core_leaf_164",
  "clk_core_leaf_168",
  "clk_core_leaf_149_pad_212", "clk_core_leaf_159_pad_210",
  "clk_core_leaf_161_pad_208", "clk_core_leaf_162_pad_211",
  "clk_core_leaf_163_pad_209", "clk_core_leaf_164_pad_207",
  "clk_core_leaf_168_pad_206",
  "u_writer.wr_en[0]$_SDFF_PN0_", "u_buffer.u_sb0.sram",
  "u_history.u_hist_i.rdata0[2]$_DFFE_PP_",
  "u_history.u_hist_q.rdata0[20]$_DFFE_PP_",
  "csu_skew_delay*",
]
reason = "clk_core's skew at extraction was 0.713 ns at ss: the second repair round removes the balance pads that made seven leaves the latest and delays the four earliest sinks, the smallest change to the routed tree that brings the skew under the target"

# Static IR drop is a target at ss. The power check runs at that corner, so
# its power figures here are at ss too. The standard-cell power at tt comes
# from hawkweed_csu_mend_tt.toml.
[power]
corner = "ss_100C_1v60"
