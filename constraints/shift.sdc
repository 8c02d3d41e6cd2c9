# ============================================================================
# shift.sdc              Scan shift mode constraints of hawkweed_csu
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_scan -period 40.0 [get_ports clk_scan]

set_clock_uncertainty -setup 1.0  [get_clocks clk_scan]
set_clock_uncertainty -hold  0.05 [get_clocks clk_scan]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: the clock muxes at the three roots select clk_scan, the clock
# gates are open and every scan flop takes its scan data.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# With scan_en at 1 every scan flop takes SCD. The library's setup and hold
# checks on D carry no condition on SCE, so in this mode they would time
# functional paths that the flops do not capture, and they are disabled.
set_disable_timing -from CLK -to D [get_lib_cells */sky130_fd_sc_hd__sdfxtp_*]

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
# Every port (test controller, clk_scan)
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk_scan]
set_input_delay  {*}$outside -max 10.0 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0.0  [all_inputs -no_clocks]
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0  [all_outputs]
