# ============================================================================
# power_sources.tcl      Supply feed points of the met5 strap ends
# ============================================================================

# The chip grid joins the block's met5 straps at the west and east die edges
# only. This prints those points, 1 um inside each strap end, as the
# [power] sources of the sign-off configuration.
read_db $::env(CSU_ODB)
set block [ord::get_db_block]

puts "\[power.sources\]"
foreach name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
      set y [expr {[ord::dbu_to_microns [expr {[$wire yMin] + [$wire yMax]}]] / 2.0}]
      set west [expr {[ord::dbu_to_microns [$wire xMin]] + 1.0}]
      set east [expr {[ord::dbu_to_microns [$wire xMax]] - 1.0}]
      lappend points [format {["met5", %.2f, %.2f]} $west $y] [format {["met5", %.2f, %.2f]} $east $y]
    }
  }
  puts "$name = \[\n  [join $points ",\n  "],\n\]"
}
