# ============================================================================
# utilization.tcl        Outline, margins and utilization of the block
# ============================================================================

set project [file normalize [file dirname [info script]]/../..]
set results [expr {[info exists ::env(CSU_RESULTS)] ? $::env(CSU_RESULTS) : "$project/build/flow/results/sky130hd/hawkweed_csu/base"}]
set synth_odb [expr {[info exists ::env(CSU_SYNTH_ODB)] ? $::env(CSU_SYNTH_ODB) : "$results/1_synth.odb"}]
set floorplan_odb [expr {[info exists ::env(CSU_FLOORPLAN_ODB)] ? $::env(CSU_FLOORPLAN_ODB) : "$results/2_floorplan.odb"}]
set final_odb [expr {[info exists ::env(CSU_FINAL_ODB)] ? $::env(CSU_FINAL_ODB) : "$results/6_final.odb"}]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set utilization_target 46.0
set utilization_tolerance 0.5
set aspect_target 5.0
set aspect_tolerance 0.02
set margin_target 10.0

# ----------------------------------------------------------------------------
# Area by class
# ----------------------------------------------------------------------------

set failed 0
proc result {ok name detail} {
  global failed
  if {!$ok} { incr failed }
  puts [format "%-4s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}
proc figure {name detail} {
  puts [format "      %-22s %s" $name $detail]
}

# Standard-cell area leaves out well taps, fill and decap cells, which the
# flow adds to the rows and which no netlist holds.
proc read_block {file} {
  if {![file readable $file]} {
    puts "utilization: FAIL cannot read $file"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set dbu [$block getDefUnits]
  set cells 0.0
  set macros 0.0
  set excluded 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match *decap* [$master getName]]} {
      set excluded [expr {$excluded + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set outline [dict create cells $cells macros $macros excluded $excluded site 0.0 row 0.0]
  foreach row [$block getRows] {
    dict set outline site [expr {double([[$row getSite] getWidth]) / $dbu}]
    dict set outline row [expr {double([[$row getSite] getHeight]) / $dbu}]
    break
  }
  foreach {name rect} [list die [$block getDieArea] core [$block getCoreArea]] {
    dict set outline $name [list [expr {double([$rect xMin]) / $dbu}] [expr {double([$rect yMin]) / $dbu}] \
      [expr {double([$rect xMax]) / $dbu}] [expr {double([$rect yMax]) / $dbu}]]
  }
  odb::dbDatabase_destroy $db
  return $outline
}

proc report_outline {stage outline} {
  foreach name {die core} {
    lassign [dict get $outline $name] x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    figure $name/$stage [format "%.3f x %.3f um, %.0f um2, aspect %.3f" \
      $width $height [expr {$width * $height}] [expr {$height > 0 ? $width / $height : 0}]]
  }
  figure area/$stage [format "standard cells %.0f um2, macros %.0f um2, taps, fill and decap %.0f um2" \
    [dict get $outline cells] [dict get $outline macros] [dict get $outline excluded]]
}

proc core_area {outline} {
  lassign [dict get $outline core] x0 y0 x1 y1
  expr {($x1 - $x0) * ($y1 - $y0)}
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set floorplan [read_block $floorplan_odb]
set synth [read_block $synth_odb]
puts "floorplan: $floorplan_odb"
report_outline floorplan $floorplan
figure area/synthesized [format "standard cells %.0f um2, macros %.0f um2 (%s)" \
  [dict get $synth cells] [dict get $synth macros] [file tail $synth_odb]]

# The starting utilization counts the synthesized netlist, as the outline
# was sized from it. The floorplan database also holds the scan flops and
# tie cells added after sizing, so its own figure is given for reference.
set core [core_area $floorplan]
set utilization [expr {100.0 * ([dict get $synth cells] + [dict get $floorplan macros]) / $core}]
set floorplan_utilization [expr {100.0 * ([dict get $floorplan cells] + [dict get $floorplan macros]) / $core}]
result [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization/floorplan \
  [format "%.2f%% (synthesized cells and macros over the core), target %.1f +/- %.1f" \
    $utilization $utilization_target $utilization_tolerance]
figure utilization/database [format "%.2f%% counting the cells of the floorplan database" $floorplan_utilization]

lassign [dict get $floorplan die] die_x0 die_y0 die_x1 die_y1
set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
result [expr {abs($aspect / $aspect_target - 1.0) <= $aspect_tolerance}] aspect/floorplan \
  [format "die %.3f:1, target %.0f:1 within %.0f%%" $aspect $aspect_target [expr {100 * $aspect_tolerance}]]

# Each margin is 10 um rounded up to whole sites (west, east) or rows
# (south, north), because rows and sites count from the die origin.
lassign [dict get $floorplan core] core_x0 core_y0 core_x1 core_y1
set site [dict get $floorplan site]
set row [dict get $floorplan row]
foreach {side margin grid} [list \
    west  [expr {$core_x0 - $die_x0}] $site \
    south [expr {$core_y0 - $die_y0}] $row \
    east  [expr {$die_x1 - $core_x1}] $site \
    north [expr {$die_y1 - $core_y1}] $row] {
  result [expr {$margin >= $margin_target - 0.001 && $margin < $margin_target + $grid}] margin/$side \
    [format "%.3f um, target %.0f um rounded up to the %.2f um grid" $margin $margin_target $grid]
}

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------

set final [read_block $final_odb]
puts "final: $final_odb"
report_outline final $final
figure utilization/final [format "%.2f%% (standard cells and macros over the core)" \
  [expr {100.0 * ([dict get $final cells] + [dict get $final macros]) / [core_area $final]}]]

set floorplan_die [lmap value [dict get $floorplan die] {format %.3f $value}]
set final_die [lmap value [dict get $final die] {format %.3f $value}]
result [expr {$final_die eq $floorplan_die}] die/unchanged "final die $final_die, floorplan die $floorplan_die um"

# Outline frozen with the RTL
set frozen_die {0.000 0.000 4999.280 1000.960}
result [expr {$final_die eq $frozen_die}] die/frozen "final die $final_die, frozen die $frozen_die um"

puts "utilization: [expr {$failed ? "FAIL ($failed)" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
