# ============================================================================
# rule_net_alter.tcl     Scratch database with one trunk-rule wire changed
# ============================================================================

# Gives the wire comparison a known bad input: the first trunk-rule net in
# name order with a met3 or met4 segment (or CSU_NET) gets a 2 um stub on
# the end of that segment, appended as a new path of its wire. Everything
# else is left as read.

# Layer, end point and direction of the first met3 or met4 segment of a net
proc upper_segment {net} {
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getName] ni {met3 met4}} continue
      set point [$shape cget -point]
      return [list $layer [$point getX] [$point getY] [expr {[$box getDX] > [$box getDY]}]]
    }
  }
  return {}
}

if {[catch {
  foreach name {CSU_ODB CSU_OUT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
  }
  read_db $::env(CSU_ODB)
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # Net to change
  if {[info exists ::env(CSU_NET)]} {
    set candidates [list [$block findNet $::env(CSU_NET)]]
    if {$candidates eq "NULL"} { error "no net $::env(CSU_NET)" }
  } else {
    set names {}
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] ne "NULL"} { lappend names [$net getName] }
    }
    set candidates [lmap name [lsort $names] {$block findNet $name}]
  }
  set found {}
  foreach net $candidates {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    set found [upper_segment $net]
    if {$found ne {}} {
      set target $net
      break
    }
  }
  if {$found eq {}} { error "no routed net with a non-default rule and a met3 or met4 segment" }
  lassign $found layer x y horizontal

  # Stub
  set stub [expr {2 * $dbu}]
  set encoder [odb::dbWireEncoder]
  $encoder append [$target getWire]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x $y
  if {$horizontal} {
    $encoder addPoint [expr {$x + $stub}] $y
  } else {
    $encoder addPoint $x [expr {$y + $stub}]
  }
  $encoder end

  write_db $::env(CSU_OUT)
  puts "altered [$target getName] [$layer getName] $x $y"
} message]} {
  puts "rule_net_alter: error: $message"
  exit 1
}
