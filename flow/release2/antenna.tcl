# ============================================================================
# antenna.tcl            Release 2.0: antenna rounds on the routed database
# ============================================================================

# The routing step's antenna repair stopped T17 and T21 with GRT-0183 (heap
# underflow in the router's 3D maze routing, an open fault of the router)
# on data nets, so release 2.0 routes without it
# (SKIP_ANTENNA_REPAIR_POST_DRT) and mends antennas here, in the manner of
# the released repair round (flow/eco.tcl), whose own antenna rounds run
# only when its repair changed a cell: every net with the trunk rule is held
# as special metal while the router runs, with eco.tcl's own procedures, and
# each round is repair_antennas followed by detailed routing.
#
# Environment: CSU_ECO_START (routed database), CSU_ECO_RESULT (database
# written), MAX_REPAIR_ANTENNAS_ITER_DRT (rounds at most).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set started [clock seconds]
proc step {name} {
  puts [format "antenna: %-34s %6d s" $name [expr {[clock seconds] - $::started}]]
}

# eco.tcl's router call (with its retry on pins without access), its
# handling of diode names, and its hold and release of trunk-rule nets, read
# from the released file
proc csu_section {text from to} {
  set first [string first $from $text]
  set last [string first $to $text]
  if {$first < 0 || $last < 0 || $last < $first} {
    error "antenna: flow/eco.tcl has no section from '$from' to '$to'"
  }
  return [string range $text $first [expr {$last - 1}]]
}
set stream [open $::env(CSU_FLOW_DIR)/eco.tcl]
set released [read $stream]
close $stream
eval [csu_section $released "set route_args" "# On R17's routed database"]
eval [csu_section $released "proc hold_net" "set held_nets {}"]

read_db $::env(CSU_ECO_START)
set block [ord::get_db_block]
step "database read"

set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
global_route -end_incremental
step "global routing read"

set held_nets {}
set held_state [dict create]
set held_untouched {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
  if {[llength [$net getBTerms]]} continue
  hold_net $net
  lappend held_nets $net
}
puts "antenna: [llength $held_nets] nets with a non-default rule held as special nets"

set rounds 0
free_diode_names
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  route
  incr rounds
  step "antenna repair round $rounds"
}
restore_diode_names
set left [check_antennas -report_file $::env(REPORTS_DIR)/5_4_antenna.log]
puts "antenna: $rounds rounds, nets over the ratio afterwards: [expr {$left ? "some" : "none"}]"

foreach net $held_nets { release_net $net }
foreach object $held_untouched { $object setDoNotTouch 1 }

filler_placement $::env(FILL_CELLS)
# global_connect passes over dont_touch cells (flow/eco.tcl)
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
}
global_connect
check_placement -verbose
write_db $::env(CSU_ECO_RESULT)
# No constraints are read here, so the repair round's are passed on
# unchanged (T21n wrote its own empty ones, which only ORFS's final report
# read).
file copy -force [file rootname $::env(CSU_ECO_START)].sdc [file rootname $::env(CSU_ECO_RESULT)].sdc
step "result written"
