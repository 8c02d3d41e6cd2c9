# ============================================================================
# outline.tcl            Die and core outline from cell and macro area
# ============================================================================

# A frozen outline is given as DIE_AREA and CORE_AREA and is taken as it is.
if {[info exists ::env(DIE_AREA)] && [info exists ::env(CORE_AREA)]} {
  puts "outline: frozen die $::env(DIE_AREA), core $::env(CORE_AREA)"
  return
}

# Synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Site grid
# Rows and sites count from the die origin, so each margin is rounded up to
# a whole number of sites (x) or rows (y).
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]
set margin_x [expr {ceil($::env(CSU_DIE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CSU_DIE_MARGIN) / $row_height) * $row_height}]

# Core from utilization, die at the aspect ratio
# The die is aspect times as wide as it is high and the core lies inside the
# margins, so the die height H solves (aspect H - 2 mx) (H - 2 my) = core area.
set utilization [expr {$::env(CSU_UTILIZATION) / 100.0}]
set aspect $::env(CSU_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {-2.0 * ($aspect * $margin_y + $margin_x)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# Whole rows and sites
set rows [expr {round(($die_height - 2 * $margin_y) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]

set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set die [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
set ::env(CORE_AREA) [lmap value $core {format %.3f $value}]
set ::env(DIE_AREA) [lmap value $die {format %.3f $value}]

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.0f um2 at %.0f%%" \
  $cell_area $macro_area $core_area $::env(CSU_UTILIZATION)]
puts [format "outline: core %.3f x %.3f um (%d rows), die %.3f x %.3f um, aspect %.3f" \
  $core_width $core_height $rows [lindex $die 2] [lindex $die 3] [expr {[lindex $die 2] / [lindex $die 3]}]]
