# ============================================================================
# outline.tcl            Release 2.0: release 1.2's die and core
# ============================================================================

# The die and core are read from release 1.2's final database (file written
# by scripts/release2/floorplan_dump.tcl, named by CSU_FROZEN_FLOORPLAN),
# so that the released outline stays whatever the area of the new netlist.
source $::env(CSU_FROZEN_FLOORPLAN)
set ::env(DIE_AREA) $csu_frozen_die
set ::env(CORE_AREA) $csu_frozen_core
source $::env(CSU_FLOW_DIR)/outline.tcl
