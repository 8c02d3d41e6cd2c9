# ============================================================================
# estimate.tcl           Standard-cell power of a trial database
# ============================================================================

# Inputs by environment: CSU_ODB (trial database), CSU_SIGNOFF (a sign-off
# run folder whose power check gives the macro views, port drivers and
# workload activity), CSU_SPEF (tt parasitics) and CSU_OUT (instance table).
# Nets that a trial changed keep the parasitics of the database that the
# SPEF was extracted from, so the figure is an estimate ahead of routing.
foreach name {CSU_ODB CSU_SIGNOFF CSU_SPEF CSU_OUT} {
  if {![info exists ::env($name)]} {
    puts "estimate: FAIL $name is not set"
    exit 1
  }
}
set run $::env(CSU_SIGNOFF)
set pdk [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]

foreach lib [list $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
               $run/power/macro0.lib $run/power/macro1.lib] {
  read_liberty $lib
}
read_db $::env(CSU_ODB)

set divider /
set stream [open $::env(CSU_SPEF)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $stream
sta::set_path_divider $divider
read_spef $::env(CSU_SPEF)
sta::set_path_divider /

# Ports and activity as sign-off's power check sets them
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

set cells 0.0
set macros 0.0
set table [open $::env(CSU_OUT) w]
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [get_full_name $inst] $cell {*}$power] \t]
  if {[string match *sram* $cell]} {
    set macros [expr {$macros + [lindex $power 3]}]
  } else {
    set cells [expr {$cells + [lindex $power 3]}]
  }
}
close $table
puts [format "estimate: standard cells %.4f mW, macro views %.4f mW" [expr {$cells * 1e3}] [expr {$macros * 1e3}]]
