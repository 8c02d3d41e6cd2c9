# ============================================================================
# placed_paths.tcl       Worst setup paths of the named groups at ss
# ============================================================================

set results $::env(CSU_RESULTS)
set views   $::env(CSU_VIEWS)
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

read_lib $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach view [glob $views/*.lib] {
  read_lib $view
}
read_db $results/3_place.odb
read_sdc $results/3_place.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# Summary per clock
report_worst_slack -max -digits 3
report_tns -digits 3
foreach clock {clk_core clk_smp clk_host} {
  set path [find_timing_paths -path_group $clock -group_path_count 1]
  puts "worst $clock [format %.3f [get_property $path slack]]"
}

# Named groups
set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] -filter "direction == output"]
set groups [list \
  center      [list -to [get_pins -hierarchical u_center.*/D]] \
  lanes       [list -to [get_pins -hierarchical lane*/D]] \
  macro_reads [list -through $sram_pins] \
  smp_to_core [list -from [get_clocks clk_smp] -to [get_clocks clk_core]] \
  core_to_smp [list -from [get_clocks clk_core] -to [get_clocks clk_smp]] \
]
foreach {name selection} $groups {
  puts "=== $name"
  report_checks -path_delay max {*}$selection -group_path_count 1 -digits 3 -format full
}
