# ============================================================================
# check_floorplan.tcl    Floorplan and scan targets on the placed design
# ============================================================================

set project [file normalize [file dirname [info script]]/..]
set results [expr {[info exists ::env(CSU_RESULTS)] ? $::env(CSU_RESULTS) : "$project/build/flow/results/sky130hd/hawkweed_csu/base"}]
set odb [expr {[info exists ::env(CSU_ODB)] ? $::env(CSU_ODB) : "$results/3_place.odb"}]
source $project/flow/macro_row.tcl

set passed 0
set failed 0
proc result {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS  $name: $detail"
  } else {
    incr failed
    puts "FAIL  $name: $detail"
  }
}

# Flow settings
set settings [dict create]
set config [open $project/flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach name {CSU_UTILIZATION CSU_ASPECT CSU_HALO CSU_MIN_CHANNEL MAX_ROUTING_LAYER} {
  if {![dict exists $settings $name]} { error "check_floorplan: $name is not set in flow/config.mk" }
}
set halo [dict get $settings CSU_HALO]

proc um {value} { ord::dbu_to_microns $value }
proc rect {rect} {
  list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]
}
proc box {object} { rect [$object getBBox] }
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

read_db $odb
set block [ord::get_db_block]

# Synthesized area
set synth [odb::dbDatabase_create]
odb::read_db $synth $results/1_synth.odb
set cell_area 0.0
foreach inst [[[$synth getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

lassign [rect [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [rect [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set placed_area [expr {$placed_area + $area}]
  }
}

puts [format "die   %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts [format "area  synthesized cells %.0f um2, macros %.0f um2, placed cells %.0f um2" \
  $cell_area $macro_area $placed_area]

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result [expr {abs($utilization - [dict get $settings CSU_UTILIZATION]) <= 0.5}] utilization \
  [format "%.2f%% of the core at the floorplan (synthesized cells and macros), placed %.2f%%" \
    $utilization [expr {100.0 * ($placed_area + $macro_area) / $core_area}]]

set aspect [expr {$die_width / $die_height}]
result [expr {abs($aspect / [dict get $settings CSU_ASPECT] - 1.0) <= 0.01}] aspect \
  [format "die %.3f:1" $aspect]

set margins [list [expr {$core_x0 - $die_x0}] [expr {$core_y0 - $die_y0}] \
  [expr {$die_x1 - $core_x1}] [expr {$die_y1 - $core_y1}]]
set rows [expr {($core_y1 - $core_y0) / 2.72}]
result [expr {[tcl::mathfunc::min {*}$margins] >= 10.0 && abs($rows - round($rows)) < 1e-6}] margins \
  [format "core inside the die by %s um, %d rows" [lmap m $margins {format %.2f $m}] [expr {round($rows)}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set row [macro_row]
set previous_x -1
set order {}
foreach {role inst orient} $row {
  set place($role) [box $inst]
  lappend order [list [lindex $place($role) 0] $role]
  result [expr {[$inst getOrient] eq $orient}] orientation/$role "[$inst getOrient], wanted $orient"

  lassign [$inst getLocation] x y
  result [expr {$x % 5 == 0 && $y % 5 == 0 && [$inst isFixed]}] grid/$role \
    [format "origin %.3f %.3f, %s" [um $x] [um $y] [$inst getPlacementStatus]]

  lassign $place($role) x0 y0 x1 y1
  set inside [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1}]
  set offset [expr {fmod($y1 - 0.5, 6.9)}]
  set offset [expr {min($offset, 6.9 - $offset)}]
  result [expr {$inside && $offset < 0.01}] row/$role \
    [format "top edge at %.3f um (6.9 um grid + 0.5), inside the core: %s" $y1 [expr {$inside ? "yes" : "no"}]]
}
set sorted [lmap item [lsort -real -index 0 $order] {lindex $item 1}]
set wanted [lmap {role inst orient} $row {set role}]
result [expr {$sorted eq $wanted}] order "west to east: $sorted"
result [expr {abs([lindex $place(hist_q) 2] - $core_x1) < 0.001}] east_edge \
  [format "hist_q ends at %.3f um, core at %.3f um" [lindex $place(hist_q) 2] $core_x1]

# Channels
set west_edge $core_x0
set minimum [dict get $settings CSU_MIN_CHANNEL]
foreach role $wanted {
  lassign $place($role) x0 y0 x1 y1
  set channel [expr {$x0 - $west_edge}]
  result [expr {$channel >= $minimum}] channel/west_of_$role [format "%.2f um" $channel]
  set west_edge $x1
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set keepouts {}
foreach role $wanted {
  lassign $place($role) x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}

set intruders {}
foreach site_row [$block getRows] {
  foreach keepout $keepouts {
    if {[overlaps [box $site_row] $keepout]} { lappend intruders [$site_row getName] }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  foreach keepout $keepouts {
    if {[overlaps [box $inst] $keepout]} { lappend intruders [$inst getName] }
  }
}
result [expr {[llength $intruders] == 0}] halos \
  "[llength $intruders] rows or cells within $halo um of a macro [lrange $intruders 0 4]"

set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft }
}
result [expr {$soft == [llength $wanted]}] channel_blockages "$soft soft blockages"

# ----------------------------------------------------------------------------
# Macro pin access
# ----------------------------------------------------------------------------

# Every signal pin lies on a macro face with room for routing outside it: a
# channel, a band, or the die margin, and never another macro or a supply
# strap on the pin's layer.
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer in {met3 met4}} {
        dict lappend straps $layer [list [um [$wire xMin]] [um [$wire yMin]] [um [$wire xMax]] [um [$wire yMax]]]
      }
    }
  }
}

set signal_layers {met1 met2 met3 met4}
foreach role $wanted {
  set inst [lindex $row [expr {[lsearch -exact $row $role] + 1}]]
  lassign $place($role) x0 y0 x1 y1
  set faces [dict create]
  set blocked {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    set name [[$iterm getMTerm] getName]
    lassign [box $iterm] px0 py0 px1 py1
    set distances [list W [expr {$px0 - $x0}] E [expr {$x1 - $px1}] S [expr {$py0 - $y0}] N [expr {$y1 - $py1}]]
    set face [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    dict incr faces $face

    set net [$iterm getNet]
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] { lappend layers [[$shape getTechLayer] getName] }
    }
    switch $face {
      W { set room [list [expr {$x0 - $halo}] $py0 $x0 $py1] }
      E { set room [list $x1 $py0 [expr {$x1 + $halo}] $py1] }
      S { set room [list $px0 [expr {$y0 - $halo}] $px1 $y0] }
      N { set room [list $px0 $y1 $px1 [expr {$y1 + $halo}]] }
    }
    lassign $room rx0 ry0 rx1 ry1
    set reason ""
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      if {[$iterm isInputSignal]} { set reason unconnected }
    } elseif {![llength [lmap layer $layers {expr {$layer in $signal_layers ? $layer : [continue]}}]]} {
      set reason "no pin shape on met1 to met4"
    } elseif {$rx0 < $die_x0 || $ry0 < $die_y0 || $rx1 > $die_x1 || $ry1 > $die_y1} {
      set reason "face within $halo um of the die edge"
    } else {
      foreach other $wanted {
        if {$other ne $role && [overlaps $room $place($other)]} { set reason "faces $other" }
      }
      foreach layer $layers {
        if {![dict exists $straps $layer]} continue
        foreach strap [dict get $straps $layer] {
          if {[overlaps [list $px0 $py0 $px1 $py1] $strap] || [overlaps $room $strap]} { set reason "supply strap on $layer" }
        }
      }
    }
    if {$reason ne ""} { lappend blocked "$name ($reason)" }
  }
  result [expr {[llength $blocked] == 0}] pin_access/$role \
    "[llength $blocked] blocked of [tcl::mathop::+ {*}[dict values $faces]] pins, faces $faces [lrange $blocked 0 3]"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

set sides {
  adc_*      S
  chirp_*    N
  corr_*     N
  host_*     N
  clk_core   N
  clk_smp    N
  clk_host   N
  rst_*      W
  clk_scan   W
  scan_*     W
}
set wrong {}
set counts [dict create]
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    incr unplaced
    continue
  }
  lassign [box [lindex $bpins 0]] px0 py0 px1 py1
  set distances [list W [expr {$px0 - $die_x0}] E [expr {$die_x1 - $px1}] S [expr {$py0 - $die_y0}] N [expr {$die_y1 - $py1}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set wanted_side E
  foreach {pattern expected} $sides {
    if {[string match $pattern $name]} { set wanted_side $expected; break }
  }
  dict incr counts $side
  if {$side ne $wanted_side} { lappend wrong "$name on $side" }
  set pin_x($name) [expr {($px0 + $px1) / 2.0}]
}
result [expr {$unplaced == 0 && [llength $wrong] == 0 && ![dict exists $counts E]}] pin_sides \
  "pins by side $counts, $unplaced unplaced, [llength $wrong] on a wrong side [lrange $wrong 0 4]"

# Positions along the edges
set middle [expr {($die_x0 + $die_x1) / 2.0}]
set far {}
foreach clock {clk_core clk_smp clk_host} {
  if {![info exists pin_x($clock)] || abs($pin_x($clock) - $middle) > 0.02 * $die_width} { lappend far $clock }
}
result [expr {[llength $far] == 0}] clock_pins "clock pins within 2% of the die width of mid-edge [join $far]"

proc pins_within {pattern x0 x1} {
  global pin_x
  set outside {}
  foreach name [array names pin_x $pattern] {
    if {$pin_x($name) < $x0 || $pin_x($name) > $x1} { lappend outside $name }
  }
  return $outside
}
set outside [pins_within adc_* [lindex $place(table) 0] [lindex $place(table) 2]]
result [expr {[llength $outside] == 0}] adc_pins "ADC pins under the table, [llength $outside] outside"
set outside [pins_within chirp_* [lindex $place(table) 2] [lindex $place(sb2) 0]]
result [expr {[llength $outside] == 0}] chirp_pins "chirp pins above the channel east of the table, [llength $outside] outside"
set host_east [tcl::mathfunc::max {*}[lmap name [array names pin_x host_*] {set pin_x($name)}]]
set outside [pins_within corr_* $host_east [lindex $place(sb2) 2]]
result [expr {[llength $outside] == 0}] corr_pins \
  "correction pins between the register port and the east end of sb2, [llength $outside] outside"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_signal [dict get $settings MAX_ROUTING_LAYER]
set high {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {(!$supply && $layer ni $signal_layers) || ($supply && $layer ne "met5")} {
        lappend high "[$bterm getName] on $layer"
      }
    }
  }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {![$box isVia] && [[$box getTechLayer] getName] ni $signal_layers} {
        lappend high "[$net getName] wired on [[$box getTechLayer] getName]"
      }
    }
  }
}
result [expr {$top_signal eq "met4" && [llength $high] == 0}] layers \
  "signals up to $top_signal, supply pins on met5, $routed routed nets, [llength $high] off their layers [lrange $high 0 3]"

# Supplies
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
result [expr {[llength $floating] == 0}] supplies \
  "[llength $floating] supply pins off VDD and VSS [lrange $floating 0 3]"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  } elseif {[regexp {__(df|edf)} $master]} {
    lappend plain_flops $inst
  }
}
result [expr {[llength $scan_flops] > 0 && [llength $plain_flops] == 0}] scan_flops \
  "[llength $scan_flops] scan flops, [llength $plain_flops] flops without scan"

# Chains from scan_in to scan_out, through buffers and lockup latches
proc chain_loads {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup* [$inst getName]])} {
      lappend found $inst
    } elseif {$depth > 0 && [regexp {__\w*(buf|dly)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_loads [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}
proc reaches {net bterm depth} {
  if {[$bterm getNet] eq $net} { return 1 }
  if {$depth == 0} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {__\w*(buf|dly)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches [$output getNet] $bterm [expr {$depth - 1}]]} { return 1 }
    }
  }
  return 0
}

set chained 0
set chain_lengths {}
set broken {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set length 0
  set closed 0
  while {$net ne "NULL" && $length <= [llength $scan_flops]} {
    if {[reaches $net $scan_out 64]} { set closed 1; break }
    set next [chain_loads $net 64]
    if {[llength $next] != 1} break
    set inst [lindex $next 0]
    if {[$inst findITerm SCD] ne "NULL"} { incr length }
    set net [[$inst findITerm Q] getNet]
  }
  lappend chain_lengths $length
  incr chained $length
  if {!$closed} { lappend broken $chain }
}
result [expr {[llength $broken] == 0 && $chained == [llength $scan_flops]}] chains \
  "lengths $chain_lengths, $chained of [llength $scan_flops] scan flops, open chains: [join $broken]"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
