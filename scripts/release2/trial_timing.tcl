# ============================================================================
# trial_timing.tcl       Slack, clock-pin slew and clock stages of a trial
# ============================================================================

# One corner and mode of a release 2.0 trial at global routing: worst setup
# and hold slack, the slowest register clock pin, late clock arrivals of
# gated and free registers apart by clock, and the delay of each clock gate
# from CLK to GCLK. Prints one line per figure, "trial: NAME VALUE ...".
# Exit 1 when a figure cannot be read.
#
# Environment: CSU_ODB (a database with global routes), CSU_CORNER (Liberty
# corner), CSU_SDC (the mode's constraint files, from the project root).
# Parasitics are the flow's estimate from the stored global routes with the
# platform's wire values, the same at every corner; the libraries, mode and
# clocks are read as scripts/signoff/session.tcl reads them for sign-off's
# extraction.
set project [file normalize [file dirname [info script]]/../..]
set pdk [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
foreach name {CSU_ODB CSU_CORNER CSU_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "trial: FAIL $name is not set"
    exit 1
  }
}
set corner $::env(CSU_CORNER)
set libs [list $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
foreach name {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  lappend libs $pdk/sky130A/libs.ref/sky130_sram_macros/lib/${name}_TT_1p8V_25C.lib
}
suppress_message STA 1212
foreach lib $libs { read_liberty $lib }
read_db $::env(CSU_ODB)
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getGuides]]} { incr routed }
}
if {$routed == 0} {
  puts "trial: FAIL $::env(CSU_ODB) holds no global routes"
  exit 1
}
source $flow_home/platforms/sky130hd/setRC.tcl
estimate_parasitics -global_routing
set ::clock_tree_built 1
set here [pwd]
cd $project
foreach file $::env(CSU_SDC) { source $file }
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
puts "trial: corner $corner, constraints $::env(CSU_SDC), parasitics from $routed global routes"

proc fail {message} {
  puts "trial: FAIL $message"
  exit 1
}

# Worst slack of each kind from the timer
foreach kind {max min} {
  with_output_to_variable text "report_worst_slack -$kind -digits 4"
  if {![regexp {worst slack\s+(?:max|min)?\s*(-?[0-9.]+)} $text -> slack]} { fail "no worst $kind slack in '$text'" }
  puts "trial: slack_$kind $slack"
}

# Late arrival (ns) at a pin of the clock's rising edge at its source, as
# in scripts/signoff/clock_tree.tcl
proc late {pin} {
  set vertex [lindex [$pin vertices] 0]
  set best ""
  foreach transition {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $transition max]
    if {$path eq "NULL"} continue
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
    set value [expr {1e9 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
    if {$best eq "" || $value > $best} { set best $value }
  }
  return $best
}

# Registers below a clock gate, through leaf buffers
set gated [dict create]
set gate_delays {}
foreach inst [get_cells -hierarchical *] {
  if {![string match *sdlclkp* [get_property $inst ref_name]]} continue
  set clk [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
  set gclk [get_pins -of_objects $inst -filter "lib_pin_name == GCLK"]
  set in [late $clk]
  set out [late $gclk]
  if {$in ne "" && $out ne ""} { lappend gate_delays [expr {$out - $in}] }
  # Through balance pads and leaf buffers down to the registers
  set nets [list [get_nets -of_objects $gclk]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load [get_cells -of_objects $pin]
      if {[string match *clkbuf* [get_property $load ref_name]]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $load -filter "direction == output"]]
      } else {
        dict set gated [get_full_name $load] 1
      }
    }
  }
}
if {[llength $gate_delays]} {
  puts [format "trial: gate_delay min %.3f max %.3f ns over %d gates" \
    [tcl::mathfunc::min {*}$gate_delays] [tcl::mathfunc::max {*}$gate_delays] [llength $gate_delays]]
}

# Clock pins of the registers: slew and late arrival, gated and free apart
set slew_max 0.0
set slew_pin ""
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} continue
  if {$slew > $slew_max} { set slew_max $slew; set slew_pin [get_full_name $pin] }
  set arrival [late $pin]
  if {$arrival eq ""} continue
  set kind [expr {[dict exists $gated [get_full_name [get_cells -of_objects $pin]]] ? "gated" : "free"}]
  set clocks [get_property $pin clocks]
  set clock [expr {[llength $clocks] ? [get_property [lindex $clocks 0] name] : "none"}]
  dict lappend arrivals "$clock $kind" $arrival
}
if {$slew_pin eq ""} { fail "no register clock pin has a slew" }
puts [format "trial: clock_pin_slew %.1f ps at %s" [expr {$slew_max * 1000.0}] $slew_pin]
foreach key [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $key]
  lassign $key clock kind
  puts [format "trial: arrival %s %s min %.3f max %.3f ns over %d pins" $clock $kind \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}
# Insertion and skew of each clock over all its register clock pins
foreach clock {clk_core clk_smp clk_host} {
  set values {}
  foreach kind {gated free} {
    if {[dict exists $arrivals "$clock $kind"]} { lappend values {*}[dict get $arrivals "$clock $kind"] }
  }
  if {[llength $values] == 0} continue
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "trial: insertion %s %.3f to %.3f ns, skew %.3f ns" $clock $low $high [expr {$high - $low}]]
}
puts "trial: done"
