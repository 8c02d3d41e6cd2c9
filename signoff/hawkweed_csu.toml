# ==============================================================================
# hawkweed_csu.toml                  Sign-off configuration of hawkweed_csu
# ==============================================================================

include = "signoff/hawkweed_csu.limits.toml"
design  = "design.json"

# clk_smp and clk_core come from one PLL at 1:4 with aligned rising edges.
related_clocks = [["clk_core", "clk_smp"]]

[files]
synth = "build/flow/results/sky130hd/hawkweed_csu/base/1_2_yosys.v"
odb   = "build/flow/results/sky130hd/hawkweed_csu/base/6_final.odb"
gds   = "build/flow/results/sky130hd/hawkweed_csu/base/6_final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"   # sb0..sb3 and table

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"   # hist_i and hist_q

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ------------------------------------------------------------------------------

# The scan pins carry no functional data in func (scan_en is 0); they keep a
# loose budget against clk_core there, and the shift budget in shift.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_smp_n", "rst_host_n"]
reason = "asynchronous reset pins, each the data input of its domain's two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host_bridge.request_flag", "u_host_bridge.busy_flag", "u_host_bridge.ack_flag"]
reason = "four-phase request and acknowledge flags of the register port"

[[crossing]]
scheme   = "qualified"
from     = ["u_host_bridge.host_we_held", "u_host_bridge.host_addr_held", "u_host_bridge.host_wdata_held", "u_host_bridge.rdata_held"]
gated_by = ["u_host_bridge.request_core", "u_host_bridge.core_ack_host"]
reason   = "held bus of the register port, taken only after the synchronized request or acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.stage2", "u_smp_reset.stage2"]
reason = "reset state of clk_core into clk_smp and clk_host, and of clk_smp into clk_core"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched by the flow after synthesis; scan_out is tied low in the RTL"
