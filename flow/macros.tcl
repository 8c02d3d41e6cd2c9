# ============================================================================
# macros.tcl             SRAM row across the middle of the strip
# ============================================================================

source $::env(CSU_FLOW_DIR)/macro_row.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set site_width 0.46

# Channels
# Every 512x32 macro has pins on its west and east faces, so a channel lies
# on both sides of each, and hist_q closes the row at the east core edge.
# The seven channels share the width that the macros leave.
set row [macro_row]
set macro_width 0.0
foreach {role inst orient} $row {
  set macro_width [expr {$macro_width + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
}
set channel [expr {floor(($core_urx - $core_llx - $macro_width) / 7 / $site_width) * $site_width}]
if {$channel < $::env(CSU_MIN_CHANNEL)} {
  error "macros: channels of $channel um, under $::env(CSU_MIN_CHANNEL) um"
}
puts [format "macros: row width %.2f um, channels %.2f um" $macro_width $channel]

# Row height
# The south band holds the ADC side. A macro's obstruction ends 0.62 um
# inside its top edge, and any part of it in a gcell row of global routing
# (6.9 um) takes the vertical capacity of that row. The top edge therefore
# lies 0.5 um above a multiple of 6.9 um: the obstruction stays below the row
# and the read data pins reach into it (runs/r09).
set bottom [expr {$core_lly + $::env(CSU_SOUTH_BAND)}]

# Placement
set x [expr {$core_llx + $channel}]
foreach {role inst orient} $row {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {$role eq "hist_q"} {
    set x [expr {$core_urx - $width}]
  } else {
    set x [expr {ceil($x / $site_width - 1e-6) * $site_width}]
  }
  set top [expr {6.9 * round(($bottom + $height - 0.5) / 6.9) + 0.5}]
  set y [format %.3f [expr {$top - $height}]]
  place_macro -macro_name [$inst getName] -location [list [format %.3f $x] $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %-6s %-34s %s at %.3f %.3f" $role [$inst getName] $orient $x $y]
  set x [expr {$x + $width + $channel}]
}

# Channel blockages
# Soft blockages keep the global placer out of the channels between the
# macros, whose mouths otherwise overflow in global routing. Repair buffers
# may still be placed there.
set halo $::env(CSU_HALO)
set west $core_llx
foreach {role inst orient} $row {
  set box [$inst getBBox]
  set llx [ord::dbu_to_microns [$box xMin]]
  set lly [ord::dbu_to_microns [$box yMin]]
  set ury [ord::dbu_to_microns [$box yMax]]
  if {$llx - $halo > $west} {
    create_blockage -region [list $west $lly [expr {$llx - $halo}] $ury] -soft
  }
  set west [expr {[ord::dbu_to_microns [$box xMax]] + $halo}]
}

# Read capture regions
# A macro's read data changes after the falling edge, so the register that
# captures it has half a cycle. Each capture register, and the few gates of
# its hold mux, is kept in a 40 um strip in front of the macro face that
# carries its data.
proc capture_cells {net levels} {
  set cells {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set cell [$load getInst]
    if {[$cell findITerm CLK] ne "NULL"} {
      if {[[$load getMTerm] getName] eq "D"} { lappend cells $cell }
      continue
    }
    if {$levels == 0} continue
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set ahead [capture_cells [$output getNet] [expr {$levels - 1}]]
      if {[llength $ahead]} { lappend cells $cell {*}$ahead }
    }
  }
  return $cells
}

set depth 40
set gap [ord::microns_to_dbu $halo]
set span [ord::microns_to_dbu $depth]
set faces [dict create]
foreach {role inst orient} $row {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set face [expr {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax] ? "south" : "north"}]
    dict lappend faces "$role $face" {*}[capture_cells [$iterm getNet] 3]
  }
}

dict for {key cells} $faces {
  if {![llength $cells]} continue
  lassign $key role face
  set box [[lindex $row [expr {[lsearch -exact $row $role] + 1}]] getBBox]
  if {$face eq "north"} {
    set y [expr {[$box yMax] + $gap}]
  } else {
    set y [expr {[$box yMin] - $gap - $span}]
  }
  set region [odb::dbRegion_create $block capture_${role}_$face]
  odb::dbBox_create $region [$box xMin] $y [$box xMax] [expr {$y + $span}]
  $region setRegionType INCLUSIVE
  foreach cell [lsort -unique $cells] {
    $region addInst $cell
  }
  puts "macros: [llength [lsort -unique $cells]] capture cells $face of $role"
}
