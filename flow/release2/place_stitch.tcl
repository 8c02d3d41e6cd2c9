# ============================================================================
# place_stitch.tcl       Release 2.0: first global placement, then the chains
# ============================================================================

# ORFS skips its first global placement when every pin is placed, and
# release 2.0's pins stand where release 1.2 has them from the floorplan
# on. scan_stitch.tcl orders the chains by location, so the placement that
# the released flow makes first is made here: without the pins (-skip_io),
# as the stock step makes it, and the chains are stitched on it as released.
# A first placement with the pins in place (trial T1) put parts of lanes 0
# and 2 in the south band; chains stitched there held them apart from the
# rest of their lanes, and lane 0 drew 1.1 mW more than in release 1.1.
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
# With CSU_R2_FIRST_PLACE_PINS = 1 the first placement is made with the pins
# in place (placement A of the trials), which routes globally with the
# released layer adjustments.
if {$unplaced && [info exists ::env(CSU_R2_FIRST_PLACE_PINS)] && $::env(CSU_R2_FIRST_PLACE_PINS) == 1} {
  puts "place_stitch: $unplaced cells unplaced, global placement with the pins in place first"
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
} elseif {$unplaced} {
  puts "place_stitch: $unplaced cells unplaced, global placement without pins first"
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# With CSU_SEED_ODB set, every register and clock gate that has a namesake
# in that database (release 1.2's final one; register names come from the
# RTL, while the names that synthesis makes up for logic cells name other
# cells there) starts from the namesake's place, and the
# timing-driven placement then starts from there (-skip_initial_place in
# GLOBAL_PLACEMENT_ARGS), so that the units keep release 1.2's arrangement,
# which routes.
if {[info exists ::env(CSU_SEED_ODB)] && $::env(CSU_SEED_ODB) ne ""} {
  set seed_db [odb::dbDatabase_create]
  odb::read_db $seed_db $::env(CSU_SEED_ODB)
  set seed [[$seed_db getChip] getBlock]
  set block [ord::get_db_block]
  set known [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || [$inst findITerm CLK] eq "NULL"} continue
    set namesake [$seed findInst [$inst getName]]
    if {$namesake eq "NULL"} continue
    $inst setLocation {*}[$namesake getLocation]
    $inst setPlacementStatus PLACED
    dict set known [$inst getName] 1
  }
  odb::dbDatabase_destroy $seed_db
  puts "place_stitch: [dict size $known] cells start where release 1.2 has them"

  # Every other cell starts at the mean place of its placed neighbours, in
  # passes out from the registers, so that no net spans from the seeded
  # arrangement to the first placement's.
  for {set pass 0} {$pass < 8} {incr pass} {
    set moved 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst isFixed] || [dict exists $known [$inst getName]]} continue
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > 50} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || ![dict exists $known [$neighbour getName]]} continue
          lassign [$neighbour getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count == 0} continue
      $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
      dict set known [$inst getName] 1
      incr moved
    }
    puts "place_stitch: pass $pass, $moved cells at their neighbours' mean place"
    if {$moved == 0} break
  }
}
source $::env(CSU_FLOW_DIR)/scan_stitch.tcl
