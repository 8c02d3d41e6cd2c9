# ============================================================================
# standalone_sdc.tcl     Hand-off constraints with plain port delays
# ============================================================================

# Inputs by environment: those of scripts/signoff/session.tcl with CSU_SDC
# one mode's constraints, and CSU_MODE, CSU_OUT (the file written), CSU_WORK
# (folder for the timer's own copy and the port slacks) and CSU_HASH (sha256
# of the database, for the header).
set check standalone_sdc
foreach name {CSU_MODE CSU_OUT CSU_WORK CSU_HASH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "$check: FAIL $name is not set"
    exit 1
  }
}
source [file dirname [info script]]/../signoff/session.tcl

set mode $::env(CSU_MODE)
set name hawkweed_csu_${mode}_$corner
file mkdir $::env(CSU_WORK)
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
report_worst_slack -max -digits 6
report_worst_slack -min -digits 6

# ----------------------------------------------------------------------------
# Constraints as the timer holds them
# ----------------------------------------------------------------------------

# write_sdc resolves the Tcl of the constraints into plain commands, but it
# keeps each port delay against its reference pin.
set_cmd_units -time ns -capacitance pF
set effective [file join $::env(CSU_WORK) $name.effective.sdc]
write_sdc -no_timestamp -digits 6 $effective

set stream [open $effective]
set text [read $stream]
close $stream
set commands {}
set command ""
foreach line [split [string trimright $text \n] \n] {
  append command $line
  if {[string index $line end] eq "\\"} {
    append command \n
    continue
  }
  lappend commands $command
  set command ""
}

# ----------------------------------------------------------------------------
# Reference latencies
# ----------------------------------------------------------------------------

# The timer places a delay with a reference pin at the arrival of the clock
# edge at that pin, from the early path for -min and the late path for -max.
# It seeds the port from every such path, so they must all agree.
proc reference_latency {pin_name clock_name edge side} {
  set pins [get_pins $pin_name]
  if {[llength $pins] != 1} { error "reference pin $pin_name not found" }
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set arrivals {}
  set paths [[lindex [[lindex $pins 0] vertices] 0] path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\d+ \S+ [v^](min|max) (\S+) ([v^]) \(clock (\w+)\)} [$path tag] -> path_side clock source kind]} continue
    if {$clock ne $clock_name} continue
    if {$path_side ne $side || $source ne $mark || $kind ne "prop"} {
      error "$pin_name: clock path [$path tag] is not a propagated $edge edge"
    }
    lappend arrivals [$path arrival]
  }
  $paths finish
  if {![llength $arrivals]} { error "$pin_name: no $side arrival of $clock_name $edge" }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  if {$high - $low > 1e-15} { error "$pin_name: $side arrivals of $clock_name differ ($arrivals)" }
  set edge_time [[sta::find_clock $clock_name] time $edge]
  return [sta::time_sta_ui [expr {$high - $edge_time}]]
}

# ----------------------------------------------------------------------------
# Port delays
# ----------------------------------------------------------------------------

# An input delay becomes the budget plus the latency at the reference pin;
# an output delay, whose required time counts from that arrival, the budget
# less it. A delay without -min or -max is split into both.
set pattern {^(set_input_delay|set_output_delay) (-?[0-9.]+) -clock \[get_clocks \{([^{}]+)\}\]((?: -\w+)*) -reference_pin \[get_pins \{([^{}]+)\}\] (\[get_ports \{[^{}]+\}\])$}
set body {}
set expanded 0
set references {}
if {[lindex $commands 1] eq "# Created by write_sdc"} { set commands [lrange $commands 3 end] }
foreach command $commands {
  if {[string first -reference_pin $command] < 0} {
    lappend body $command
    continue
  }
  if {![regexp $pattern $command -> kind value clock flags pin ports]} {
    puts "$check: FAIL cannot expand: $command"
    exit 1
  }
  set flags [string trim $flags]
  set edge [expr {"-clock_fall" in $flags ? "fall" : "rise"}]
  set sides [lmap side {min max} { if {"-$side" in $flags} { set side } else continue }]
  if {![llength $sides]} { set sides {min max} }
  set kept [lmap flag $flags { if {$flag in {-min -max}} continue; set flag }]
  foreach flag $kept {
    if {$flag ni {-clock_fall -rise -fall -add_delay}} {
      puts "$check: FAIL unexpected option $flag: $command"
      exit 1
    }
  }
  foreach side $sides {
    if {[catch { reference_latency $pin $clock $edge $side } latency]} {
      puts "$check: FAIL $latency"
      exit 1
    }
    dict set references $clock $pin $side $latency
    set sign [expr {$kind eq "set_input_delay" ? 1 : -1}]
    set delay [format %.6f [expr {$value + $sign * $latency}]]
    lappend body "$kind $delay -clock \[get_clocks {$clock}\] [join [concat -$side $kept]] $ports"
    incr expanded
  }
}
if {!$expanded} {
  puts "$check: FAIL no port delay with a reference pin in $::env(CSU_SDC)"
  exit 1
}

# ----------------------------------------------------------------------------
# File
# ----------------------------------------------------------------------------

set sdc_file [lindex $sdc_files 0]
set rule "# [string repeat = 76]"
set header [list $rule "# [file tail $::env(CSU_OUT)]  Stand-alone constraints of one mode and corner" $rule ""]
lappend header \
  "# Generated by scripts/views/standalone_sdc.tcl from $sdc_file" \
  "# on the final database (sha256 [string range $::env(CSU_HASH) 0 15]) with sign-off's SPEF" \
  "# of $corner. Made again by make views, not edited by hand." \
  "#" \
  "# Each port delay is a plain number against the clock edge at the clock" \
  "# port. It is the budget of $sdc_file plus the clock latency," \
  "# at this corner, of the register clock pin that $sdc_file" \
  "# takes as its reference (minus that latency for output delays): the" \
  "# early latency in -min delays and the late one in -max delays. The" \
  "# latencies in ns are given below. The reasons for the mode settings," \
  "# derates and exceptions are given in $sdc_file." \
  "#" \
  [format "#   %-9s %8s %8s  %s" Clock Early Late "Reference pin"]
dict for {clock pins} $references {
  dict for {pin sides} $pins {
    set latencies {}
    foreach side {min max} {
      if {[dict exists $sides $side]} {
        lappend latencies [format %.6f [dict get $sides $side]]
      } else {
        lappend latencies none
      }
    }
    lappend header [format "#   %-9s %8s %8s  %s" $clock {*}$latencies $pin]
  }
}
lappend header "" "set_units -time ns -capacitance pF"

set trailer [list \
  [string repeat # 79] \
  "# Analysis" \
  [string repeat # 79] \
  "set_operating_conditions -analysis_type on_chip_variation"]

set stream [open $::env(CSU_OUT) w]
puts $stream [join [concat $header $body $trailer] \n]
close $stream

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------

# The slack through each data port with the released constraints, for the
# read-back of the stand-alone file.
set stream [open [file join $::env(CSU_WORK) $name.ports] w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  puts $stream "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
close $stream
puts "$check: $expanded port delays expanded into $::env(CSU_OUT)"
