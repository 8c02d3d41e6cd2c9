# ============================================================================
# floorplan.tcl          Release 2.0: scan flops, and release 1.2's pins
# ============================================================================

# Scan replacement as released (scan.tcl).
source $::env(CSU_FLOW_DIR)/scan.tcl

# Every pin takes its layer, shape, position and status from release 1.2's
# final database (CSU_FROZEN_FLOORPLAN), in place of pins.tcl and
# place_pins, which spread the pins by a placement of the netlist and so
# would move them with a new one. Database units are the same in both.
source $::env(CSU_FROZEN_FLOORPLAN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set placed 0
foreach entry $csu_frozen_pins {
  lassign $entry name status shapes
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "floorplan: release 1.2 has pin $name, which this netlist lacks" }
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
  }
  $bpin setPlacementStatus $status
  incr placed
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} { error "floorplan: pin [$bterm getName] has no place in release 1.2" }
}
puts "floorplan: $placed pins copied from release 1.2"
