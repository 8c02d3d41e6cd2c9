# ============================================================================
# power.tcl              Power recovery on release 1.2's routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set started [clock seconds]
proc step {name} {
  puts [format "power: %-34s %6d s" $name [expr {[clock seconds] - $::started}]]
}

proc worst_slack {delay corner} {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc report_slack {label} {
  foreach corner $::env(CORNERS) {
    puts [format "power: %-10s %-5s setup %7.3f ns, hold %7.3f ns" $label $corner \
            [worst_slack max $corner] [worst_slack min $corner]]
  }
  puts "power: $label endpoints below zero: setup [sta::endpoint_violation_count max],\
        hold [sta::endpoint_violation_count min]"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# ----------------------------------------------------------------------------
# Database, parasitics and constraints
# ----------------------------------------------------------------------------

read_db $::env(CSU_POWER_START)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(CSU_POWER_SPEF_$corner)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(CSU_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
step "database and parasitics read"

report_slack start
set mode $::env(CSU_POWER_MODE)

# ----------------------------------------------------------------------------
# Misses on sign-off's extraction
# ----------------------------------------------------------------------------

# The repair round runs only where sign-off's extraction of the recovered
# database shows a miss, and otherwise passes the database on unchanged.
if {$mode eq "repair"} {
  set misses [expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min]}]
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits
  set report [utl::teeStringEnd]
  incr misses [regexp -all -line {\(VIOLATED\)$} $report]
  puts "power: $misses misses on sign-off's extraction"
  if {!$misses} {
    write_db $::env(CSU_POWER_RESULT)
    write_sdc -no_timestamp [file rootname $::env(CSU_POWER_RESULT)].sdc
    step "result written unchanged"
    exit
  }
}

# ----------------------------------------------------------------------------
# Cells that stay
# ----------------------------------------------------------------------------

# Clock nets and every cell on them, registers, clock gates, delay cells,
# port cells and the cells on trunk-rule nets keep their masters.
set kept [dict create]
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    dict set kept [[$iterm getInst] getName] clock
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $kept $name]} continue
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$inst isDoNotTouch] || [$master getType] ne "CORE"} {
    dict set kept $name fixed
    continue
  }
  if {[$master isSequential] || ![llength [get_lib_cells -quiet */$cell]]} {
    dict set kept $name sequential
    continue
  }
  if {[regexp {dlclkp|dlygate|dlymetal|clkdlybuf|conb|diode} $cell]} {
    dict set kept $name special
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getBTerms]] || [$net getNonDefaultRule] ne "NULL"} {
      dict set kept $name port
      break
    }
  }
}
set counts [dict create]
dict for {name reason} $kept { dict incr counts $reason }
puts "power: cells kept by class: $counts"
step "cells classified"

# ----------------------------------------------------------------------------
# Trunk-rule nets
# ----------------------------------------------------------------------------

source $::env(CSU_FLOW_DIR)/eco_route.tcl

# Shapes of a wire on the given layers, or with include 0 on every other
# layer, become special wires. A via goes by its bottom layer.
proc copy_shapes {swire wire layers include} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getVia] }
        if {([[$via getBottomLayer] getName] in $layers) != $include} continue
        lassign [$box getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        if {([[$box getTechLayer] getName] in $layers) != $include} continue
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
  }
}

# Every net with a non-default rule is held before the incremental session
# starts, because incremental global routing takes up again any net that
# crosses an overflowed edge and drops its rule (GRT-0273). The net becomes
# special before its wire is set aside, so that the router's callbacks pass
# over it, and its shapes become special wires, which both routers keep as
# fixed metal. Its pins stay on it for timing until detailed routing.
proc hold_rule_net {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net setSpecial
  $net clearGuides

  set wire [$net getWire]
  copy_shapes [odb::dbSWire_create $net ROUTED] $wire $::early_layers 1
  $wire detach
  dict set ::held_state [$net getName] [list $guides [$net getITerms] $wire]
}

# The detailed placer takes held met1 and met2 shapes for blockages and
# fails on the cells beneath them (R23), so where the repair round legalizes
# new cells only the met3 and met4 shapes and the vias above met3 are held
# first, and the rest join them ahead of detailed routing.
if {$mode eq "repair"} {
  set early_layers {met3 met4}
} else {
  set early_layers {li1 met1 met2 met3 met4 met5}
}

set held_nets {}
set held_state [dict create]
set held_untouched {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  if {[$net getWire] eq "NULL" || [llength [$net getBTerms]]} {
    utl::error FLW 911 "trunk-rule net [$net getName] has no wire or a port"
  }
  hold_rule_net $net
  lappend held_nets $net
}
puts "power: [llength $held_nets] trunk-rule nets held as fixed metal"

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

proc unchanged {inst} {
  set name [$inst getName]
  expr {[dict exists $::start $name]
        && [dict get $::start $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}
}

source $::env(CSU_FLOW_DIR)/power_$mode.tcl

# Trial database for power estimates, written before any wire changes
if {[info exists ::env(CSU_POWER_TRIAL)]} {
  write_db $::env(CSU_POWER_TRIAL)
  exit
}

# ----------------------------------------------------------------------------
# Clock-tree check
# ----------------------------------------------------------------------------

# Placement is checked once the held nets are released and the fill is
# back, because the checker takes held shapes over their own cells' pins
# for blockages (78 cells in a trial).
set changed_clock_cells {}
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $start $name] || [dict get $start $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      lappend changed_clock_cells $name
    }
  }
}
if {[llength $changed_clock_cells]} {
  utl::error FLW 912 "clock-tree cells changed: [lrange $changed_clock_cells 0 9]"
}

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------

set changed [dict create]
foreach inst [$block getInsts] {
  if {[unchanged $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] $net }
  }
}
dict for {name net} $changed {
  if {[$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} {
    utl::error FLW 913 "net $name of a changed cell is a trunk-rule or special net"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "power: [dict size $changed] nets rewired"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

utl::teeStringBegin
global_route -end_incremental
set grt_log [utl::teeStringEnd]
step "incremental global routing"
if {[regexp {GRT-0273} $grt_log]} {
  utl::error FLW 914 "incremental global routing dropped a non-default rule (GRT-0273)"
}
foreach net $held_nets {
  if {![$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]]} {
    utl::error FLW 915 "held net [$net getName] was routed again"
  }
}

# The router crashes in its access point update on a pin of a special net,
# so the held nets lose their pins while it runs, and any shapes not yet
# held join them.
foreach net $held_nets {
  lassign [dict get $held_state [$net getName]] guides iterms wire
  copy_shapes [lindex [$net getSWires] 0] $wire $early_layers 0
  foreach object [concat [list $net] [lmap iterm [$net getITerms] {$iterm getInst}]] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held_untouched $object
    }
  }
  foreach iterm [$net getITerms] { $iterm disconnect }
}

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_power_drc.rpt -verbose 1 \
                  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
route
step "detailed routing"

set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  route
  incr rounds
  step "antenna repair round $rounds"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_power_antennas.log
release_rule_nets

# ----------------------------------------------------------------------------
# Fill and result
# ----------------------------------------------------------------------------

# Antenna diodes may stand beside a tie cell within its padding, so
# legality is read without it. The kit's DRC judges the spacing itself.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $::env(FILL_CELLS)
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
}
global_connect
check_placement -verbose
step "fill"

write_db $::env(CSU_POWER_RESULT)
write_sdc -no_timestamp [file rootname $::env(CSU_POWER_RESULT)].sdc
step "result written"
