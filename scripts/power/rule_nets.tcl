# ============================================================================
# rule_nets.tcl          Wire shapes of the trunk-rule nets, one per line
# ============================================================================

# Each line starts with the net and its rule, so the lines of one net sort
# together and a rule change shows on every line:
#   <net> <rule> pin    <instance>/<pin> | PIN/<port>
#   <net> <rule> seg    <layer> <x0> <y0> <x1> <y1>     drawn rectangle, DBU
#   <net> <rule> via    <via> <x> <y>
#   <net> <rule> nowire
#   <net> <rule> special
#   <net> <rule> sseg   <layer> <x0> <y0> <x1> <y1>     special wire
#   <net> <rule> svia   <via> <x> <y>
# The file ends with "dbu <per micron>" and "count <nets>", which the
# comparison takes as the mark of a complete dump.

proc via_name {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} { set via [$box getVia] }
  return [$via getName]
}

if {[catch {
  foreach name {CSU_ODB CSU_OUT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
  }
  read_db $::env(CSU_ODB)
  set block [ord::get_db_block]

  set lines {}
  set count 0
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]

  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    incr count
    set head "[$net getName] [$rule getName]"

    # Connections
    foreach iterm [$net getITerms] {
      lappend lines "$head pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend lines "$head pin PIN/[$bterm getName]"
    }

    # Routed wire
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend lines "$head nowire"
    } else {
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
          set box [$shape cget -shape]
          if {[$box isVia]} {
            lassign [$box getViaXY] x y
            lappend lines "$head via [via_name $box] $x $y"
          } else {
            lappend lines "$head seg [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
          }
        }
      }
    }

    # A net left held as fixed metal keeps its special flag and wires
    if {[$net isSpecial]} { lappend lines "$head special" }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lassign [$box getViaXY] x y
          lappend lines "$head svia [via_name $box] $x $y"
        } else {
          lappend lines "$head sseg [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }

  set out [open $::env(CSU_OUT) w]
  foreach line [lsort $lines] { puts $out $line }
  puts $out "dbu [$block getDbUnitsPerMicron]"
  puts $out "count $count"
  close $out
  puts "rule_nets: $count nets with a non-default rule, [llength $lines] lines to $::env(CSU_OUT)"
} message]} {
  puts "rule_nets: error: $message"
  exit 1
}
