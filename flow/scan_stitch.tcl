# ============================================================================
# scan_stitch.tcl        Eight scan chains stitched by location
# ============================================================================

set block [ord::get_db_block]
set chain_count 8
set lockup_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]

# Follow a net back to the port that drives it, through clock muxes (the
# functional input A0), clock gates (CLK) and single-input cells.
proc source_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach pin {A0 CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} { set next $iterm; break }
    }
    if {$next eq ""} { return "" }
    set net [$next getNet]
  }
  return ""
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Flops and ports within a few gates ahead of a pin
proc fan_in {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  if {[llength [$net getBTerms]]} { return [list port] }
  set inst [driver_inst $net]
  if {$inst eq ""} { return {} }
  if {[$inst findITerm SCD] ne "NULL" || $depth == 0} { return [list $inst] }
  set found {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} { lappend found {*}[fan_in $input [expr {$depth - 1}]] }
  }
  return $found
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Flops by clock domain
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
  set port [source_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk_core clk_smp clk_host}} {
    error "scan_stitch: [$inst getName] is clocked from '$port'"
  }
  dict lappend domain $port $inst
  dict set clock_of $inst $port
  lappend flops $inst
}

# Synchronizer first stages
# A flop whose data comes straight from a port or from a flop of another
# domain never ends a chain, so that the scan output is not taken from a
# stage that can go metastable.
set first_stages {}
foreach inst $flops {
  foreach source [fan_in [$inst findITerm D] 2] {
    if {$source eq "port" || ([dict exists $clock_of $source] &&
        [dict get $clock_of $source] ne [dict get $clock_of $inst])} {
      lappend first_stages $inst
      break
    }
  }
}

# Serpentine order in columns of 50 um
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set column [expr {int($x / 50.0)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# Chain 7: clk_host and clk_smp flops, filled up with the clk_core flops
# nearest to the front end
set length [expr {int(ceil([llength $flops] / double($chain_count)))}]
set host_flops [expr {[dict exists $domain clk_host] ? [dict get $domain clk_host] : {}}]
set smp_flops [expr {[dict exists $domain clk_smp] ? [dict get $domain clk_smp] : {}}]
set core_flops [dict get $domain clk_core]
set fill [expr {max(0, $length - [llength $host_flops] - [llength $smp_flops])}]

set sx 0.0
set sy 0.0
foreach inst $smp_flops {
  lassign [location $inst] x y
  set sx [expr {$sx + $x / [llength $smp_flops]}]
  set sy [expr {$sy + $y / [llength $smp_flops]}]
}
set keyed {}
foreach inst $core_flops {
  lassign [location $inst] x y
  lappend keyed [list [expr {hypot($x - $sx, $y - $sy)}] $inst]
}
set keyed [lsort -real -index 0 $keyed]
set core_fill [lmap item [lrange $keyed 0 [expr {$fill - 1}]] {lindex $item 1}]
set core_rest [lmap item [lrange $keyed $fill end] {lindex $item 1}]

set chains [dict create]
dict set chains 7 [list {*}[serpentine $host_flops] {*}[serpentine $smp_flops] {*}[serpentine $core_fill]]

# Chains 0 to 6: clk_core flops in equal slices of the strip, west to east
set keyed {}
foreach inst $core_rest {
  lappend keyed [list [lindex [location $inst] 0] $inst]
}
set ordered [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
set slice [expr {int(ceil([llength $ordered] / double($chain_count - 1)))}]
for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
  set members [lrange $ordered [expr {$chain * $slice}] [expr {($chain + 1) * $slice - 1}]]
  dict set chains $chain [serpentine $members]
}

# Chain ends
dict for {chain members} $chains {
  set index [expr {[llength $members] - 1}]
  while {$index > 0 && [lindex $members $index] in $first_stages} { incr index -1 }
  set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
  dict set chains $chain $members
}

# Stitching
# Each hop between clock domains passes a dlxtn lockup latch that is
# transparent while the launching clock is low, so the capturing flop sees
# the launched value half a cycle later.
set scan_enable [[$block findBTerm scan_en] getNet]
dict for {chain members} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
  set previous_flop ""
  set lockups 0
  foreach inst $members {
    if {$previous_flop ne "" && [dict get $clock_of $previous_flop] ne [dict get $clock_of $inst]} {
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      $lockup setLocation {*}[$previous_flop getLocation]
      $lockup setPlacementStatus PLACED
      [$lockup findITerm D] connect $previous
      [$lockup findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$lockup findITerm Q] connect $previous
      incr lockups
    }
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
      [$inst findITerm Q] connect $previous
    }
    set previous_flop $inst
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      if {![string match *conb* [[$tie getMaster] getName]]} continue
      set used 0
      foreach output [$tie getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ni [list NULL $tied]} { set used 1 }
      }
      if {!$used} { odb::dbInst_destroy $tie }
    }
    if {[llength [$tied getITerms]] == 0} { odb::dbNet_destroy $tied }
  }
  puts [format "scan_stitch: chain %d, %d flops, %d lockup latches" $chain [llength $members] $lockups]
}
