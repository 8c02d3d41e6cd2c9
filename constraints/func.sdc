# ============================================================================
# func.sdc               Functional mode constraints of hawkweed_csu
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# clk_smp comes from the clk_core PLL at 1:4 with aligned rising edges, so the
# two are related by their waveforms and every path between them is timed.
create_clock -name clk_core -period 12.5 [get_ports clk_core]
create_clock -name clk_smp  -period 50.0 [get_ports clk_smp]
create_clock -name clk_host -period 20.0 [get_ports clk_host]

set_clock_uncertainty -setup 0.4  [get_clocks clk_core]
set_clock_uncertainty -setup 1.0  [get_clocks clk_smp]
set_clock_uncertainty -setup 0.6  [get_clocks clk_host]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_smp clk_host}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: the clock muxes at the three roots select the functional
# clocks, and the clock gates and scan flops are in their normal function.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have typical-corner views only, so their delays carry a
# wider derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# ----------------------------------------------------------------------------
# Drivers, loads and slew
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM views limit the slew at addr and wmask to 0.04 ns, which no cell of
# the kit can drive. Those pins are held to the cells' own 1.5 ns instead,
# and the flow's copy of the views holds every SRAM pin to 0.5 ns.
set_max_transition 1.5 [current_design]

# ----------------------------------------------------------------------------
# ADC block (south edge, clk_smp)
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk_smp]
set adc_inputs [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$outside -max 20.0 $adc_inputs
set_input_delay {*}$outside -min 1.5  $adc_inputs

# ----------------------------------------------------------------------------
# DSP subsystem (north edge, clk_smp and clk_core)
# ----------------------------------------------------------------------------

set chirp_inputs [get_ports {chirp_start chirp_index[*]}]
set_input_delay {*}$outside -max 22.0 $chirp_inputs
set_input_delay {*}$outside -min 0.0  $chirp_inputs

set outside [at_mean_arrival clk_core]
set corr_outputs [get_ports {corr_data[*] corr_valid}]
set_output_delay {*}$outside -max 5.6  $corr_outputs
set_output_delay {*}$outside -min -0.3 $corr_outputs

# ----------------------------------------------------------------------------
# Register port (north edge, clk_host)
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk_host]
set host_inputs [get_ports {host_req host_we host_addr[*] host_wdata[*]}]
set host_outputs [get_ports {host_ack host_rdata[*]}]
set_input_delay  {*}$outside -max 9.0 $host_inputs
set_input_delay  {*}$outside -min 0.0 $host_inputs
set_output_delay {*}$outside -max 8.0 $host_outputs
set_output_delay {*}$outside -min 0.0 $host_outputs

# The request and acknowledge flags cross between clk_host and clk_core
# through two-stage synchronizers, and the held address, data and read data
# are sampled only after the flag that qualifies them has crossed. These paths
# are bounded to less than one destination period and have no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_core]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_host]
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_host]

# ----------------------------------------------------------------------------
# Resets and scan (west edge)
# ----------------------------------------------------------------------------

# Each reset pin is asynchronous and is only the data input of a two-stage
# synchronizer in its own domain, so its paths are bounded, not timed.
set reset_inputs [get_ports {rst_core_n rst_smp_n rst_host_n}]
set_max_delay 10.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# With scan_en at 0 the scan inputs reach no register, and scan_out carries
# no functional data. Both keep a loose budget against clk_core so that no
# port is unconstrained; their real timing is that of the shift mode.
set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max 4.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
