# ============================================================================
# eco_route.tcl          Detailed routing of an edited routed database
# ============================================================================

# A pin without an access point (DRT-1231) can stop the router on a net that
# the round did not touch. That net then loses its wire as well, and the
# router runs again.
proc route {} {
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$::route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} return
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {![llength $pins]} { error $message }
    foreach {match pin} $pins {
      set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      set net [[$inst findITerm [file tail $pin]] getNet]
      puts "eco: rewiring [$net getName] for $pin"
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  error "detailed routing stopped on pin access three times"
}

# A new router session reads every path of a wire at its layer's default
# width and passes over the width that the trunk rule stored with the path,
# so it takes the 0.6 um trunk and tap wires on met3 and met4 for 0.3 um
# ones and marks each jog of their staircases as a same-net spacing fault
# of 0.38 um against the rule's 0.6 um (1,421 on R18's database, none in
# the drawn metal). Left to the router, those nets were reworked and two
# were left open. Nets with a non-default rule therefore keep their wires:
# while the router runs each one becomes a special net without pins whose
# wire is copied into special wires, which the router keeps as fixed metal
# at their drawn width. Its pins are taken off, because the router crashes
# in its access point update on a pin of a special net, and its own wire is
# set aside, because a trial that kept it on the net lost all 94 wires by
# the end of routing. Pins, wire, guides and dont_touch flags are put back
# afterwards. As fixed metal the wires are spaced from new wires by the
# layer's own rules, not the trunk rule's 0.6 um.
proc hold_net {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides

  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getVia] }
        lassign [$box getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
  }

  set iterms [$net getITerms]
  foreach object [concat [list $net] [lmap iterm $iterms {$iterm getInst}]] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend ::held_untouched $object
    }
  }
  foreach iterm $iterms { $iterm disconnect }
  set wire [$net getWire]
  $wire detach
  $net setSpecial
  dict set ::held_state [$net getName] [list $guides $iterms $wire]
}

proc release_net {net} {
  lassign [dict get $::held_state [$net getName]] guides iterms wire
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
  foreach iterm $iterms { $iterm connect $net }
  $wire attach $net
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested jumper term
    set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $term
  }
}

# Nets with a non-default rule, other than those in the dict changed, are
# held as special nets while the router runs.
proc hold_rule_nets {changed} {
  set ::held_nets {}
  set ::held_state [dict create]
  set ::held_untouched {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL" || [dict exists $changed [$net getName]]} continue
    if {[llength [$net getBTerms]]} continue
    hold_net $net
    lappend ::held_nets $net
  }
  return [llength $::held_nets]
}

proc release_rule_nets {} {
  foreach net $::held_nets { release_net $net }
  foreach object $::held_untouched { $object setDoNotTouch 1 }
}
