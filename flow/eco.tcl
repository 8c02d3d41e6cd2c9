# ============================================================================
# eco.tcl                One repair round on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set started [clock seconds]
proc step {name} {
  puts [format "eco: %-34s %6d s" $name [expr {[clock seconds] - $::started}]]
}

proc worst_slack {delay corner} {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc report_misses {label} {
  foreach corner $::env(CORNERS) {
    puts [format "eco: %-10s %-5s setup %7.3f ns, hold %7.3f ns" $label $corner \
            [worst_slack max $corner] [worst_slack min $corner]]
  }
  puts "eco: $label endpoints below zero: setup [sta::endpoint_violation_count max],\
        hold [sta::endpoint_violation_count min]"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# ----------------------------------------------------------------------------
# Database, parasitics and constraints
# ----------------------------------------------------------------------------

# Each corner takes sign-off's own extraction of this database. The SPEF is
# read ahead of the constraints, as sign-off reads it, because the port
# delays refer to a mean clock arrival that is measured as they are read.
read_db $::env(CSU_ECO_START)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(CSU_ECO_SPEF_$corner)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(CSU_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
step "database and parasitics read"

report_misses start

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Every clock net and every cell that drives one is kept from repair, so the
# round neither moves, resizes nor adds a clock-tree cell. The cells are
# compared with this list again before routing.
proc clock_tree_cells {} {
  set cells [dict create]
  foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
  }
  return $cells
}

set clock_cells [clock_tree_cells]
set held {}
foreach net [sta::find_all_clk_nets] {
  if {![$net isDoNotTouch]} { lappend held $net }
}
dict for {name place} $clock_cells {
  set inst [$block findInst $name]
  if {![$inst isDoNotTouch]} { lappend held $inst }
}
foreach object $held { $object setDoNotTouch 1 }
puts "eco: [dict size $clock_cells] clock-tree cells held"

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Nets that repair changes get placement estimates, and every other net
# keeps its extracted parasitics. Estimates from the stored route guides
# stop repair with RSZ-0074.
est::set_parasitics_src placement

# The resizer sizes a buffer only among cells of its own footprint, so a
# clock buffer that long-wire repair put on a data net stays one. On a path
# below the setup margin it becomes the data buffer of the same drive, which
# is about 40 ps faster at ss on a long wire.
proc swap_clock_buffers {margin} {
  set swapped 0
  foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[$inst isDoNotTouch]} continue
      if {![regexp {^sky130_fd_sc_hd__clkbuf_([0-9]+)$} [[$inst getMaster] getName] -> drive]} continue
      set buffer sky130_fd_sc_hd__buf_$drive
      if {![llength [get_lib_cells -quiet */$buffer]]} continue
      replace_cell [$pin instance] $buffer
      incr swapped
    }
  }
  puts "eco: $swapped clock buffers on data paths swapped"
}

# repair_design buffers a net from its Steiner estimate, so a net that the
# router took far around a macro keeps the slew of its extracted wire
# (R17: 3.2 mm and 11 diodes between pins 0.6 mm apart). Every net still
# over a slew or capacitance limit loses its wire and its antenna diodes,
# each load over the limit, or else the farthest load, gets a buffer beside
# it, and the router connects the net afresh. The buffer keeps the long wire
# off the load's own pin, which for a macro input has 0.06 um2 of gate area
# and so gathers diodes, and every rerouted net then holds a new cell, which
# incremental global routing needs to take it up.
set rebuilt_nets {}
set rebuild_buffer sky130_fd_sc_hd__buf_4

# With CSU_ECO_MACRO_ANTENNA set to 1, a macro input that the routed
# database leaves over the antenna ratio is rebuilt in the same way: on
# release 1.4's trial database the routing step's five antenna rounds left
# one SRAM data input of u_table over met4's side-area ratio, with three
# diodes beside it, at the end of a wire of about 1.2 mm from a buffer by
# the north edge. A buffer beside the pin takes that wire off it.
proc macro_antenna_pins {} {
  if {![info exists ::env(CSU_ECO_MACRO_ANTENNA)] || $::env(CSU_ECO_MACRO_ANTENNA) != 1} {
    return {}
  }
  set file $::env(REPORTS_DIR)/6_0_eco_start_antennas.log
  check_antennas -report_file $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set pins {}
  foreach {line name master} [regexp -all -inline -line {^\s+Pin:\s+(\S+)\s+\((\S+)\)$} $text] {
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} { error "eco: no master $master in the antenna report" }
    if {![$lib_master isBlock]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { error "eco: antenna report names pin $name, which is not found" }
    lappend pins $pin
  }
  puts "eco: [llength $pins] macro inputs over the antenna ratio"
  return $pins
}

proc rebuild_nets {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators -no_line_splits
  set report [utl::teeStringEnd]

  set nets [dict create]
  set loads [dict create]
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $report] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    dict set nets [$net getName] $net
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      dict lappend loads [$net getName] $pin
    }
  }
  foreach pin $::macro_antenna_pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    dict set nets [$net getName] $net
    if {![dict exists $loads [$net getName]] || [lsearch -exact [dict get $loads [$net getName]] $pin] < 0} {
      dict lappend loads [$net getName] $pin
    }
  }

  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found x0 y0
    set diodes {}
    set farthest ""
    set distance -1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        lappend diodes $inst
      } elseif {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $x0) + abs($y - $y0) > $distance} {
          set distance [expr {abs($x - $x0) + abs($y - $y0)}]
          set farthest $iterm
        }
      }
    }
    if {$farthest eq ""} continue
    if {[dict exists $loads $name]} {
      set targets [dict get $loads $name]
    } else {
      set targets [get_pins -quiet "[[$farthest getInst] getName]/[[$farthest getMTerm] getName]"]
    }
    if {![llength $targets]} continue

    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    foreach diode $diodes { odb::dbInst_destroy $diode }

    set buffers {}
    foreach pin $targets {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      insert_buffer -buffer_cell $::rebuild_buffer -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name rebuild_buffer -net_name rebuild_net
      lappend buffers [get_full_name $pin]
    }
    lappend ::rebuilt_nets $net
    puts "eco: rebuilt $name, [llength $diodes] diodes removed, buffered at $buffers"
  }
  puts "eco: [llength $::rebuilt_nets] nets over their limits rebuilt"
}

if {[info exists ::env(CSU_ECO_EDITS)] && $::env(CSU_ECO_EDITS) ne ""} {
  source $::env(CSU_ECO_EDITS)
} else {
  # Slew and capacitance keep a small margin for the rerouted wires and for
  # any diodes that antenna repair adds to them.
  set macro_antenna_pins [macro_antenna_pins]
  repair_design -slew_margin 10 -cap_margin 10
  rebuild_nets
  swap_clock_buffers $::env(SETUP_SLACK_MARGIN)

  # Setup repair only resizes cells and swaps pins. A net that a new buffer
  # makes carries a placement estimate, and in a trial round the buffered
  # path came out 0.09 ns worse after routing than estimated.
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}
step "repair"
report_misses repaired

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Only new and resized cells move: every other placed cell is locked around
# detailed placement.
proc unchanged {inst} {
  set name [$inst getName]
  expr {[dict exists $::start $name]
        && [dict get $::start $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Antenna diodes from detailed routing may stand beside a tie cell within its
# padding, and locked cells cannot move, so the check reads legality without
# the padding. The kit's DRC judges the spacing itself.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
step "legalization"

# ----------------------------------------------------------------------------
# Clock-tree check
# ----------------------------------------------------------------------------

set changed_clock_cells {}
dict for {name place} $clock_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [$inst getLocation] [[$inst getMaster] getName]] ne $place} {
    lappend changed_clock_cells $name
  }
}
dict for {name place} [clock_tree_cells] {
  if {![dict exists $clock_cells $name]} { lappend changed_clock_cells $name }
}
if {[llength $changed_clock_cells]} {
  utl::error FLW 901 "ECO moved, resized or added clock-tree cells: [lrange $changed_clock_cells 0 9]"
}
puts "eco: clock-tree cells unchanged"

# Antenna repair must be free to put diodes on rerouted clock nets.
foreach object $held { $object setDoNotTouch 0 }

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------

# Every net on a new, moved or resized cell loses its wire, so the router
# connects it afresh. Other wires stay.
set changed [dict create]
foreach inst [$block getInsts] {
  if {[unchanged $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] $net }
  }
}
set clock_nets 0
dict for {name net} $changed {
  if {[$net getSigType] eq "CLOCK"} { incr clock_nets }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $changed] nets rewired, $clock_nets of them clock nets"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global_route -end_incremental
step "incremental global routing"

# A pin without an access point (DRT-1231) can stop the router on a net that
# the round did not touch. That net then loses its wire as well, and the
# router runs again.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1 \
                  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
proc route {} {
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$::route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} return
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {![llength $pins]} { error $message }
    foreach {match pin} $pins {
      set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      set net [[$inst findITerm [file tail $pin]] getNet]
      puts "eco: rewiring [$net getName] for $pin"
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  error "detailed routing stopped on pin access three times"
}

# repair_antennas names its diodes ANTENNA_1, ANTENNA_2 and on from 1 in
# each session, and stops with a segmentation fault (in setDiodeLoc, on the
# instance that it failed to create) where that name is taken: on release
# 1.4's routed database, whose routing step had already inserted 4,868 such
# diodes. From before the session's first detailed routing to the end of
# the antenna rounds, the diodes already there carry other names; afterwards
# each new diode takes the next number above the highest one there, and the
# old ones get their names back.
proc free_diode_names {} {
  set ::diode_names [dict create]
  set ::diode_top 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> index]} continue
    dict set ::diode_names $inst [$inst getName]
    if {$index > $::diode_top} { set ::diode_top $index }
    if {![$inst rename csu_diode_$index]} { error "cannot rename [$inst getName]" }
  }
}
proc restore_diode_names {} {
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> index]} continue
    if {![$inst rename ANTENNA_[expr {$::diode_top + $index}]]} { error "cannot rename [$inst getName]" }
    incr added
  }
  dict for {inst name} $::diode_names {
    if {![$inst rename $name]} { error "cannot rename [$inst getName] to $name" }
  }
  puts "diodes: [dict size $::diode_names] kept their names, $added new from ANTENNA_[expr {$::diode_top + 1}]"
}

# On R17's routed database a new router session marks 1,429 met3 spacing
# faults on the wires of the trunk and tap nets, which the routing of base
# ended without and sign-off does not find. The router cleared none of them
# in three iterations, and with the rule's spacing relaxed it reworked the
# five that remained and left two trunk nets open. Nets with a non-default
# rule keep their wires in this round, so while the router runs each one
# becomes a special net without pins whose wire is copied into special
# wires, which the router keeps as fixed metal. Its pins are taken off,
# because the router crashes in its access point update on a pin of a
# special net, and its own wire is set aside, because a trial that kept it
# on the net lost all 94 wires by the end of routing. Pins, wire, guides
# and dont_touch flags are put back afterwards.
proc hold_net {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides

  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getVia] }
        lassign [$box getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
  }

  set iterms [$net getITerms]
  foreach object [concat [list $net] [lmap iterm $iterms {$iterm getInst}]] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend ::held_untouched $object
    }
  }
  foreach iterm $iterms { $iterm disconnect }
  set wire [$net getWire]
  $wire detach
  $net setSpecial
  dict set ::held_state [$net getName] [list $guides $iterms $wire]
}

proc release_net {net} {
  lassign [dict get $::held_state [$net getName]] guides iterms wire
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
  foreach iterm $iterms { $iterm connect $net }
  $wire attach $net
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested jumper term
    set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $term
  }
}

set held_nets {}
set held_state [dict create]
set held_untouched {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL" || [dict exists $changed [$net getName]]} continue
  if {[llength [$net getBTerms]]} continue
  hold_net $net
  lappend held_nets $net
}
puts "eco: [llength $held_nets] nets with a non-default rule held as special nets"

if {[dict size $changed]} {
  # The router keeps the names that it read in its first run of a session,
  # so the diodes take their other names before it, not between its runs
  # (a trial renamed them after the first run, and the next run found no
  # access point on pins of the old names).
  free_diode_names
  route
  step "detailed routing"

  set rounds 0
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    route
    incr rounds
    step "antenna repair round $rounds"
  }
  restore_diode_names
  check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

  # Rebuilt nets against the spread of their pins
  foreach net $rebuilt_nets {
    set box [$net getTermBBox]
    puts [format "eco: %s pins span %.1f um" [$net getName] [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]]
    grt::report_net_wire_length $net 0 1 1 ""
  }
} else {
  puts "eco: no cell changed, nothing to route"
}
foreach net $held_nets { release_net $net }
foreach object $held_untouched { $object setDoNotTouch 1 }

# ----------------------------------------------------------------------------
# Fill and result
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)

# global_connect passes over dont_touch cells, and the pads that the clock
# balance adds are dont_touch, so R17's routed database left 302 of them
# with their supply pins on no net. Every cell is released for it.
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
}
global_connect
check_placement -verbose
step "fill"

write_db $::env(CSU_ECO_RESULT)
write_sdc -no_timestamp [file rootname $::env(CSU_ECO_RESULT)].sdc
step "result written"
