# ==============================================================================
# hawkweed_csu_qualify.toml          Sign-off of the peak qualification ECO
# ==============================================================================

include = ["signoff/hawkweed_csu.limits.toml", "signoff/hawkweed_csu_common.toml"]

# The patched copy of the repository (make qualify-source), its paths as
# seen from the repository's root.
design = "build/qualify/design.json"

# The stage 6_0_edit is flow/qualify.tcl's edit of release 1.1's final
# database, which make qualify extracts with -D stage=6_0_edit before the
# repair round runs on it.
[vars]
work  = "build/flow"
stage = "6_final"

[files]
synth = "$work/results/sky130hd/hawkweed_csu/qualify/1_2_yosys.v"
odb   = "$work/results/sky130hd/hawkweed_csu/qualify/$stage.odb"
gds   = "$work/results/sky130hd/hawkweed_csu/qualify/6_final.gds"

# Release 1.1's final database is the start. The edit adds logic, replaces
# fill and rewires the nets that it touches, and the repair round resizes
# and buffers, so logic, netlist, placement and base_layers are not kept:
# equivalence with the patched RTL judges the logic. The outline, the pins
# and the clock trees are kept, apart from the new registers on existing
# leaves and any new leaf.
[frozen]
start  = "$work/results/sky130hd/hawkweed_csu/eco/6_final.odb"
keep   = ["clock_tree", "pins", "outline"]
except = ["u_regs.peak_min*", "u_sequencer.weak_chirp*", "u_sequencer.weak_count*"]
reason = "the new registers of the change join existing leaves of their clocks"
