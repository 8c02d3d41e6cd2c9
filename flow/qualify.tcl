# ============================================================================
# qualify.tcl            Peak qualification edit on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(CSU_FLOW_DIR)/eco_route.tcl

set started [clock seconds]
proc step {name} {
  puts [format "qualify: %-34s %6d s" $name [expr {[clock seconds] - $::started}]]
}

read_db $::env(CSU_QUALIFY_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
step "database read"

# The fill of each row lies in gaps between placed cells, which are noted
# before the fill is removed. Each new cell takes the nearest gap that
# still has room for it, so no existing cell moves, and the fill is placed
# again around the new cells at the end. The fill is removed ahead of
# incremental global routing, and no instance is removed inside it, because
# antenna repair crashed on a fill cell or diode removed while the
# incremental session was open.
set gaps {}
set fills [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(FILL_CELLS)} continue
  dict lappend fills [[$inst getBBox] yMin] $inst
}
dict for {row members} $fills {
  set members [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
  set gap {}
  foreach inst $members {
    if {[llength $gap] && [[$inst getBBox] xMin] != [[[lindex $gap end] getBBox] xMax]} {
      lappend gaps [list $row $gap]
      set gap {}
    }
    lappend gap $inst
  }
  if {[llength $gap]} { lappend gaps [list $row $gap] }
}
# The trunk-rule nets are held as fixed metal while the router runs, so a
# new cell beside one of their cells could find its pins blocked by that
# metal (R20's first edit ended with four met1 shorts against a tap net).
# Gaps within 5 um of such a cell, in its row and the rows beside it, are
# not used.
set row_height [expr {round(2.72 * $dbu)}]
set keep_clear [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    foreach offset [list -$row_height 0 $row_height] {
      dict lappend keep_clear [expr {[$box yMin] + $offset}] \
        [list [expr {[$box xMin] - round(5 * $dbu)}] [expr {[$box xMax] + round(5 * $dbu)}]]
    }
  }
}

set gap_state [dict create]
set cleared 0
for {set index 0} {$index < [llength $gaps]} {incr index} {
  lassign [lindex $gaps $index] row members
  set x0 [[[lindex $members 0] getBBox] xMin]
  set x1 [[[lindex $members end] getBBox] xMax]
  lset gaps $index [list $row {} [llength $members]]
  set usable 1
  if {[dict exists $keep_clear $row]} {
    foreach span [dict get $keep_clear $row] {
      if {$x1 > [lindex $span 0] && $x0 < [lindex $span 1]} { set usable 0 }
    }
  }
  if {!$usable} { incr cleared; continue }
  dict set gap_state $index [list $x0 $x1 [[lindex $members 0] getOrient] 0]
}
unset fills
puts "qualify: [llength $gaps] gaps of fill, $cleared of them beside cells of trunk-rule nets and not used"

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# ----------------------------------------------------------------------------
# Queries and edits
# ----------------------------------------------------------------------------

# Every net that gains or loses a pin is kept, and loses its wire before
# routing.
set touched [dict create]
set added {}

proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

proc attach {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  touch $net
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} { error "qualify: no master $name" }
  return $found
}

proc new_inst {master_name name} {
  set inst [odb::dbInst_create $::block [master $master_name] $name]
  if {$inst eq "NULL"} { error "qualify: cannot create $name" }
  lappend ::added $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { error "qualify: cannot create net $name" }
  touch $net
  return $net
}

# The database escapes the brackets of bus names.
proc plain {name} { string map [list "\\\[" "\[" "\\\]" "\]"] $name }
proc escaped {name} { string map [list "\[" "\\\[" "\]" "\\\]"] $name }

# Registers by their RTL name, the part of the instance name before the
# cell type that synthesis appends
set registers [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set end [string first "\$" $name]
  if {$end > 0} { dict lappend registers [string range $name 0 [expr {$end - 1}]] $inst }
}

proc register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    error "qualify: no single register named $name"
  }
  return [lindex [dict get $::registers $name] 0]
}

proc register_output {name} {
  set net [[[register $name] findITerm Q] getNet]
  if {$net eq "NULL"} { error "qualify: $name drives no net" }
  return $net
}

proc register_input {name} {
  set net [[[register $name] findITerm D] getNet]
  if {$net eq "NULL"} { error "qualify: $name has no data input net" }
  return $net
}

proc is_buffer {inst} {
  regexp {^sky130_fd_sc_hd__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]
}

proc is_diode {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}
}

proc is_register {inst} {
  regexp {^sky130_fd_sc_hd__(sdfxtp|dfxtp|dfrtp|dlxtn)_\d+$} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc input_iterms {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set iterm
  }
}

# Registers whose outputs reach a net within the given number of logic
# levels, buffers not counted
proc fanin_registers {net depth} {
  set found {}
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return $found }
  set inst [$driver getInst]
  if {[is_register $inst]} { return [list [plain [$inst getName]]] }
  if {[is_buffer $inst]} {
    return [fanin_registers [[$inst findITerm A] getNet] $depth]
  }
  if {$depth == 0} { return $found }
  foreach iterm [input_iterms $inst] {
    lappend found {*}[fanin_registers [$iterm getNet] [expr {$depth - 1}]]
  }
  return [lsort -unique $found]
}

# Register pins that a net reaches within the given number of logic levels
proc fanout_registers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_diode $inst]} continue
    if {[is_register $inst]} {
      lappend found "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
    } elseif {[is_buffer $inst]} {
      lappend found {*}[fanout_registers [output_net $inst] $depth]
    } elseif {$depth > 0} {
      set out [output_net $inst]
      if {$out ne "NULL"} { lappend found {*}[fanout_registers $out [expr {$depth - 1}]] }
    } else {
      lappend found "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
  return [lsort -unique $found]
}

proc all_match {names pattern} {
  foreach name $names {
    if {![regexp $pattern $name]} { return 0 }
  }
  return 1
}

# Logic cells in the data cone of the registers whose inputs come, within
# two levels, from the given register
proc cone_decodes {registers source depth} {
  set found [dict create]
  foreach name $registers {
    set stack [list [list [register_input $name] $depth]]
    while {[llength $stack]} {
      lassign [lindex $stack end] net level
      set stack [lrange $stack 0 end-1]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[is_register $inst]} continue
      if {[is_buffer $inst]} {
        lappend stack [list [[$inst findITerm A] getNet] $level]
        continue
      }
      if {[lsearch -glob [fanin_registers $net 1] "$source\$*"] >= 0
          && [regexp {^sky130_fd_sc_hd__n?and[2-4]_\d+$} [[$inst getMaster] getName]]} {
        dict set found [$inst getName] $inst
        continue
      }
      if {$level == 0} continue
      foreach iterm [input_iterms $inst] {
        lappend stack [list [$iterm getNet] [expr {$level - 1}]]
      }
    }
  }
  return [dict values $found]
}

# Moves every load of a net, or of its buffers, whose cone ends only on
# register pins matching the pattern onto another net. A buffer whose tree
# serves other registers too is entered, and its loads are taken one by one.
proc move_loads {net pattern gated} {
  set moved 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_diode $inst]} continue
    if {[is_register $inst]} {
      set reached [list "[plain [$inst getName]]/[[$iterm getMTerm] getName]"]
    } else {
      set reached [fanout_registers [output_net $inst] 2]
    }
    if {[llength $reached] && [all_match $reached $pattern]} {
      attach $iterm $gated
      incr moved
    } elseif {[is_buffer $inst]} {
      incr moved [move_loads [output_net $inst] $pattern $gated]
    }
  }
  return $moved
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

# ----------------------------------------------------------------------------
# Patch logic
# ----------------------------------------------------------------------------

# The cells of eco/qualify/patch.sv as mapped by Yosys. Its ports are bound
# to nets of the database below, and its own nets become new nets.
source $::env(CSU_QUALIFY_CELLS)

set patch_nets [dict create]
set patch_insts {}
foreach cell $patch_cells {
  lassign $cell name master_name pins
  set inst [new_inst $master_name "qualify_[string trim $name _]"]
  lappend patch_insts $inst
  foreach {pin net} $pins {
    dict lappend patch_nets $net [$inst findITerm $pin]
  }
}

# The comparison: the patch cells computed from the peak magnitude and the
# threshold alone, which stand beside the peak unit's mag_peak register.
set compare_nets [dict create]
foreach port $patch_ports {
  if {[regexp {^(mag_peak|peak_min)\[} [lindex $port 0]]} { dict set compare_nets [lindex $port 0] 1 }
}
set compare_cells {}
set found 1
while {$found} {
  set found 0
  foreach cell $patch_cells inst $patch_insts {
    if {[lsearch -exact $compare_cells $inst] >= 0} continue
    set inputs_known 1
    set output ""
    foreach {pin net} [lindex $cell 2] {
      if {[[$inst findITerm $pin] isOutputSignal]} {
        set output $net
      } elseif {![dict exists $compare_nets $net]} {
        set inputs_known 0
      }
    }
    if {$inputs_known && $output ne ""} {
      lappend compare_cells $inst
      dict set compare_nets $output 1
      set found 1
    }
  }
}
step "[llength $patch_cells] patch cells created"

# New registers
# The registers of the resynthesized netlist that the database lacks, each
# named as synthesis names it. Scan flops take the place of plain ones as
# in the flow's own scan replacement.
set synth_text [read [open $::env(CSU_QUALIFY_SYNTH)]]
set synth_text [string range $synth_text [string first "\nmodule hawkweed_csu(" $synth_text] end]
set new_registers {}
foreach {match master_name name} [regexp -all -inline {\n\s*(sky130_fd_sc_hd__\w*df\w*)\s+\\(\S+)\s} $synth_text] {
  if {[$block findInst [escaped $name]] eq "NULL"} { lappend new_registers $name }
}
unset synth_text

# RTL register, port of the patch, unit whose registers share its clock
set register_ports {
  u_regs.peak_min        peak_min    u_regs
  u_sequencer.weak_count weak_count  u_sequencer
  u_sequencer.weak_chirp weak_flag   u_sequencer
}

set register_groups [dict create]
foreach name $new_registers {
  set base [string range $name 0 [expr {[string first "\$" $name] - 1}]]
  regexp {^(.*?)(\[\d+\])?$} $base -> rtl_name index
  set port ""
  foreach {rtl patch_port unit} $register_ports {
    if {$rtl eq $rtl_name} { set port $patch_port; break }
  }
  if {$port eq ""} { error "qualify: new register $name has no port in the patch" }
  set flop [new_inst sky130_fd_sc_hd__sdfxtp_1 [escaped $name]]
  set q [new_net [escaped $base]]
  [$flop findITerm Q] connect $q
  dict lappend patch_nets "$port$index" [list output $q]
  dict lappend patch_nets "${port}_next$index" [$flop findITerm D]
  dict lappend register_groups $unit $flop
}
puts "qualify: [llength $new_registers] new registers: [join [dict keys $register_groups] {, }]"

# ----------------------------------------------------------------------------
# Tracker gating
# ----------------------------------------------------------------------------

# The weak flag holds the states and INTERVAL. Each decode of the commit
# step that feeds the state registers, and the write enable of INTERVAL, is
# gated by the flag on the loads that reach only those registers. The
# decodes also feed the microsequence and the product operands, which keep
# the ungated nets.
set weak [dict get $patch_nets weak_flag]
set weak_net [lindex [lsearch -inline -index 0 $weak output] 1]

set states    [lsearch -all -inline -regexp [dict keys $registers] {^u_tracker\.(tau|sigma|nu)\[\d+\]$}]
set intervals [lsearch -all -inline -regexp [dict keys $registers] {^u_tracker\.interval\[\d+\]$}]

set gates 0
set commit_nets {}
foreach {targets source pattern} [list \
    $states    u_tracker.updating  {^u_tracker\.(tau|sigma|nu)\[\d+\]\$\S*/D$} \
    $intervals u_tracker.have_prev {^u_tracker\.interval\[\d+\]\$\S*/D$}] {
  foreach decode [cone_decodes $targets $source 3] {
    set net [output_net $decode]
    set gated [new_net "qualify_gated_[incr gates]"]
    if {[string match *nand* [[$decode getMaster] getName]]} {
      set gate [new_inst sky130_fd_sc_hd__or2_4 "qualify_gate_$gates"]
      [$gate findITerm A] connect $net
      [$gate findITerm B] connect $weak_net
      [$gate findITerm X] connect $gated
    } else {
      set gate [new_inst sky130_fd_sc_hd__and2b_4 "qualify_gate_$gates"]
      [$gate findITerm A_N] connect $weak_net
      [$gate findITerm B] connect $net
      [$gate findITerm X] connect $gated
    }
    touch $net
    set moved [move_loads $net $pattern $gated]
    puts "qualify: [$decode getName] ([[$decode getMaster] getName]) gated for $moved loads"
    if {$moved == 0} { error "qualify: decode [$decode getName] has no load to gate" }
    if {$source eq "u_tracker.updating" && ![string match *nand* [[$decode getMaster] getName]]} {
      lappend commit_nets $net
    }
  }
}

# A weak chirp clears the previous-chirp flag at its commit step.
if {[llength $commit_nets] != 1} { error "qualify: [llength $commit_nets] ungated commit decodes, expected one" }
dict lappend patch_nets commit [list output [lindex $commit_nets 0]]
set have_prev [register u_tracker.have_prev]
dict lappend patch_nets have_prev_d [list output [[$have_prev findITerm D] getNet]]
dict lappend patch_nets have_prev_d_next [$have_prev findITerm D]

# ----------------------------------------------------------------------------
# Patch ports
# ----------------------------------------------------------------------------

# Existing nets that the patch reads
set bound [dict create]
for {set bit 10} {$bit < 32} {incr bit} {
  dict set bound "mag_peak\[$bit\]" [register_output "u_peak.mag_peak\[$bit\]"]
}
dict set bound peak_done   [register_output u_peak.done]
dict set bound reset_stage [register_output u_core_reset.stage2]
dict set bound scan_mode   [[$block findBTerm scan_mode] getNet]
dict set bound hist_done   [register_output "u_history.host_pipe\[1\]"]
dict set bound core_req    [register_output u_host_bridge.core_req]
dict set bound core_we     [register_output u_host_bridge.core_we]
foreach bit {0 1} {
  dict set bound "regs_state\[$bit\]" [register_output "u_regs.state\[$bit\]"]
}
for {set bit 0} {$bit < 11} {incr bit} {
  dict set bound "core_addr\[$bit\]" [register_output "u_host_bridge.core_addr\[$bit\]"]
}
for {set bit 0} {$bit < 16} {incr bit} {
  dict set bound "core_wdata\[$bit\]" [register_output "u_host_bridge.core_wdata\[$bit\]"]
}

# Read data: the patch joins its terms to the data input of the register
# port's read-data register.
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [register "u_host_bridge.rdata_held\[$bit\]"]
  dict lappend patch_nets "rdata_d\[$bit\]" [list output [[$flop findITerm D] getNet]]
  dict lappend patch_nets "rdata_d_next\[$bit\]" [$flop findITerm D]
}

dict for {port net} $bound {
  dict lappend patch_nets $port [list output $net]
}

# Every patch net gets one driver: an existing net, a new register's output
# or a patch cell's output, which then drives a new net.
foreach port $patch_ports {
  lassign $port name direction
  if {![dict exists $patch_nets $name]} { error "qualify: patch port $name is bound to nothing" }
}
dict for {name members} $patch_nets {
  set net ""
  foreach member $members {
    if {[llength $member] == 2 && [lindex $member 0] eq "output"} { set net [lindex $member 1] }
  }
  if {$net eq ""} { set net [new_net "qualify_[string map {[ _ ] {}} [string trim $name _]]"] }
  foreach member $members {
    if {[llength $member] == 2 && [lindex $member 0] eq "output"} continue
    attach $member $net
  }
}
step "patch bound"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell goes to the mean position of the pins that it connects to,
# found by a few passes in which new cells count with their last estimate.
proc pin_position {iterm estimates} {
  set inst [$iterm getInst]
  if {[dict exists $estimates [$inst getName]]} { return [dict get $estimates [$inst getName]] }
  if {[$inst getPlacementStatus] eq "NONE"} { return "" }
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [location $inst] x y }
  list $x $y
}

# A target within the macro row, or within 40 um of its edges where the
# macro pins escape, moves to the nearer band beyond it.
set macro_bottom ""
set macro_top ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {$macro_bottom eq "" || [$box yMin] < $macro_bottom} { set macro_bottom [$box yMin] }
  if {$macro_top eq "" || [$box yMax] > $macro_top} { set macro_top [$box yMax] }
}
set macro_margin [expr {round(40 * $dbu)}]

proc out_of_macro_row {y} {
  set low [expr {$::macro_bottom - $::macro_margin}]
  set high [expr {$::macro_top + $::macro_margin}]
  if {$y <= $low || $y >= $high} { return $y }
  if {$y - $low < $high - $y} { return $low }
  return $high
}

# Each net counts once, at the mean of its other pins. Nets of more than
# 24 pins (resets, scan mode) would pull every cell to the middle of the
# block and are left out.
proc place_targets {cells {estimates ""}} {
  if {$estimates eq ""} { set estimates [dict create] }
  for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $cells {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[[$iterm getMTerm] getName] in {SCD SCE CLK}} continue
        if {[llength [$net getITerms]] > 24} continue
        set net_x 0.0
        set net_y 0.0
        set pins 0
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} continue
          set position [pin_position $other $estimates]
          if {$position eq ""} continue
          set net_x [expr {$net_x + [lindex $position 0]}]
          set net_y [expr {$net_y + [lindex $position 1]}]
          incr pins
        }
        if {$pins == 0} continue
        set sum_x [expr {$sum_x + $net_x / $pins}]
        set sum_y [expr {$sum_y + $net_y / $pins}]
        incr count
      }
      if {$count} {
        dict set estimates [$inst getName] [list [expr {round($sum_x / $count)}] [out_of_macro_row [expr {round($sum_y / $count)}]]]
      }
    }
  }
  return $estimates
}

proc take_gap {x y width} {
  set best ""
  set best_distance 0
  dict for {index state} $::gap_state {
    lassign $state x0 x1 orient freed
    if {$x1 - $x0 < $width} continue
    set row [lindex $::gaps $index 0]
    set distance [expr {abs($row - $y) + max(0, $x0 - $x, $x - $x1 + $width)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "qualify: no gap of fill is wide enough" }
  lassign [dict get $::gap_state $best] x0 x1 orient freed
  if {!$freed} { incr ::fill_removed [lindex $::gaps $best 2] }
  # The cell takes the end of the gap nearer its target, so that the rest
  # of the gap stays in one piece.
  if {abs($x - $x0) <= abs($x1 - $x)} {
    set left $x0
    dict set ::gap_state $best [list [expr {$x0 + $width}] $x1 $orient 1]
  } else {
    set left [expr {$x1 - $width}]
    dict set ::gap_state $best [list $x0 $left $orient 1]
  }
  list $left [lindex $::gaps $best 0] $orient
}
set fill_removed 0

proc legalize {cells} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
}

proc place_cells {cells {estimates ""}} {
  if {$estimates eq ""} { set estimates [place_targets $cells] }
  set removed $::fill_removed
  set moved 0.0
  foreach inst $cells {
    if {![dict exists $estimates [$inst getName]]} { error "qualify: [$inst getName] has no placed neighbour" }
    lassign [dict get $estimates [$inst getName]] x y
    lassign [take_gap $x $y [[$inst getMaster] getWidth]] left row orient
    $inst setOrient $orient
    $inst setLocation $left $row
    $inst setPlacementStatus PLACED
    set moved [expr {max($moved, abs($left - $x) + abs($row - $y))}]
  }
  legalize $cells
  puts [format "qualify: %d cells placed in gaps that held %d fill cells, largest distance from target %.1f um" \
          [llength $cells] [expr {$::fill_removed - $removed}] [expr {$moved / $::dbu}]]
}

# The comparison is placed from the peak unit's registers alone. Each new
# register goes beside the registers of its unit, at their median
# position, and the rest of the new cells between their neighbours.
set estimates [place_targets $compare_cells]
puts "qualify: [llength $compare_cells] cells of the comparison placed beside mag_peak"

proc median {values} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

set new_flops {}
dict for {unit flops} $register_groups {
  set xs {}
  set ys {}
  dict for {name members} $registers {
    if {![string match "$unit.*" $name]} continue
    foreach inst $members {
      lassign [location $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set center [list [median $xs] [median $ys]]
  foreach flop $flops { dict set estimates [$flop getName] $center }
  lappend new_flops {*}$flops
  puts "qualify: $unit registers placed about ([expr {[lindex $center 0] / $dbu}], [expr {[lindex $center 1] / $dbu}]) um"
}

set rest {}
foreach inst $added {
  if {[lsearch -exact $compare_cells $inst] < 0 && [lsearch -exact $new_flops $inst] < 0} { lappend rest $inst }
}
place_cells $added [place_targets $rest $estimates]
step "placement"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Each new register takes the clock of its unit's registers: the gate
# copies of the register unit, or the free clk_core leaves of the
# sequencer. It joins the nearest such leaf that clocks fewer than eight
# registers, within the leaf's own reach. Where none is near, a copy of the
# nearest leaf on the same second-stage net is added beside the registers.
# A leaf whose input net has the trunk rule is never used or copied.
set cluster   8
set leaf_reach [expr {round(60 * $dbu)}]

proc clocked_registers {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} { incr count }
  }
  return $count
}

proc leaf_input {leaf} {
  if {[string match *sdlclkp* [[$leaf getMaster] getName]]} { return [$leaf findITerm CLK] }
  return [$leaf findITerm A]
}

proc unit_leaves {unit} {
  set leaves [dict create]
  foreach inst [$::block getInsts] {
    if {![string match "$unit.*" [$inst getName]] || ![is_register $inst]} continue
    if {[lsearch -exact $::added $inst] >= 0} continue
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {[[[leaf_input $leaf] getNet] getNonDefaultRule] ne "NULL"} continue
    dict set leaves [$leaf getName] $leaf
  }
  return [dict values $leaves]
}

proc distance {a b} {
  lassign [location $a] ax ay
  lassign [location $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

set new_leaves {}
set leaf_targets [dict create]
dict for {unit flops} $register_groups {
  set leaves [unit_leaves $unit]
  # A free-running register takes a buffer leaf, never a gate copy.
  if {$unit ne "u_regs"} {
    set leaves [lmap leaf $leaves { if {[string match *sdlclkp* [[$leaf getMaster] getName]]} continue; set leaf }]
  }
  set masters [lsort -unique [lmap leaf $leaves {[$leaf getMaster] getName}]]
  puts "qualify: $unit clocked by [llength $leaves] leaves ($masters)"
  # Two passes: leaves within the reach, then within twice the reach for
  # the registers still left, before any leaf is copied.
  set waiting $flops
  foreach reach [list $leaf_reach [expr {2 * $leaf_reach}]] {
    set left $waiting
    set waiting {}
    foreach flop $left {
      set best ""
      foreach leaf $leaves {
        set net [output_net $leaf]
        if {[clocked_registers $net] >= $cluster} continue
        if {![regexp {_4$} [[$leaf getMaster] getName]]} continue
        set gap [distance $leaf $flop]
        if {$gap <= $reach && ($best eq "" || $gap < [distance $best $flop])} { set best $leaf }
      }
      if {$best eq ""} { lappend waiting $flop; continue }
      attach [$flop findITerm CLK] [output_net $best]
      puts "qualify: [$flop getName] on leaf [$best getName]"
    }
  }

  # Copies for the rest, in clusters of at most eight
  while {[llength $waiting]} {
    set group [lrange $waiting 0 [expr {$cluster - 1}]]
    set waiting [lrange $waiting $cluster end]
    set nearest ""
    foreach leaf $leaves {
      if {![regexp {_4$} [[$leaf getMaster] getName]]} continue
      if {$nearest eq "" || [distance $leaf [lindex $group 0]] < [distance $nearest [lindex $group 0]]} { set nearest $leaf }
    }
    set copy [new_inst [[$nearest getMaster] getName] "[$nearest getName]_qualify_[llength $new_leaves]"]
    foreach iterm [$nearest getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      attach [$copy findITerm [[$iterm getMTerm] getName]] $net
    }
    set clock [new_net "[$copy getName]_clk"]
    $clock setSigType CLOCK
    set output [[[[output_net $nearest] getFirstOutput] getMTerm] getName]
    attach [$copy findITerm $output] $clock
    foreach flop $group { attach [$flop findITerm CLK] $clock }
    lappend new_leaves $copy
    set sum_x 0
    set sum_y 0
    foreach flop $group {
      lassign [location $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    dict set leaf_targets [$copy getName] [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    puts "qualify: leaf [$copy getName] copied from [$nearest getName] for [llength $group] registers"
  }
}
if {[llength $new_leaves]} {
  place_cells $new_leaves $leaf_targets
}
step "clocks"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The new flops of each unit join the chain at the nearest scan input of a
# flop that another flop of the same clock tree drives, through buffers at
# most, so the break needs no lockup latch. The flops take the order of a
# nearest-neighbour walk from that break.
proc scan_source {flop} {
  set net [[$flop findITerm SCD] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![is_buffer $inst]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc core_tree_flop {inst} {
  if {![string match sky130_fd_sc_hd__sdfxtp_* [[$inst getMaster] getName]]} { return 0 }
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  regexp {^(clk_core_leaf_|u_\w+_gate\.)} [[$driver getInst] getName]
}

dict for {unit flops} $register_groups {
  lassign [location [lindex $flops 0]] x0 y0
  set break ""
  set best 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0 || ![core_tree_flop $inst]} continue
    lassign [location $inst] x y
    set gap [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$break ne "" && $gap >= $best} continue
    set source [scan_source $inst]
    if {$source eq "" || ![core_tree_flop $source]} continue
    set break $inst
    set best $gap
  }
  if {$break eq ""} { error "qualify: no scan break for $unit" }

  set order {}
  set here $break
  set left $flops
  while {[llength $left]} {
    set next [lindex $left 0]
    foreach flop $left {
      if {[distance $flop $here] < [distance $next $here]} { set next $flop }
    }
    lappend order $next
    set left [lsearch -all -inline -not -exact $left $next]
    set here $next
  }

  set scan_in [[$break findITerm SCD] getNet]
  set enable [[$break findITerm SCE] getNet]
  foreach flop $order {
    attach [$flop findITerm SCD] $scan_in
    attach [$flop findITerm SCE] $enable
    set scan_in [[$flop findITerm Q] getNet]
  }
  attach [$break findITerm SCD] $scan_in
  puts "qualify: [llength $order] $unit flops joined the chain ahead of [$break getName]"
}
step "scan"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Touched nets lose their wires. Their antenna diodes stay, and antenna
# repair adds any that the new wires need.
foreach inst $added {
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
dict for {name net} $touched {
  if {[$net getSigType] in {POWER GROUND}} { dict unset touched $name; continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set rule_nets [lmap name [dict keys $touched] {
  if {[[dict get $touched $name] getNonDefaultRule] eq "NULL"} continue
  set name
}]
if {[llength $rule_nets]} { puts "qualify: touched nets with a non-default rule: $rule_nets" }
puts "qualify: [dict size $touched] nets rewired, [llength $added] cells added"
global_route -end_incremental
step "incremental global routing"

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_qualify_drc.rpt -verbose 1 \
                  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
puts "qualify: [hold_rule_nets $touched] nets with a non-default rule held as special nets"
route
step "detailed routing"

set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  route
  incr rounds
  step "antenna repair round $rounds"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_qualify_antennas.log
release_rule_nets

# ----------------------------------------------------------------------------
# Fill and result
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
}
global_connect
check_placement -verbose
step "fill"

write_db $::env(CSU_QUALIFY_RESULT)
step "result written"
