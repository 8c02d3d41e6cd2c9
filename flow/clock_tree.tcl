# ============================================================================
# clock_tree.tcl         Balanced clock trunks ahead of the tree builder
# ============================================================================

source $::env(CSU_FLOW_DIR)/legalize.tcl

# The flow sources this file inside a procedure, so the names that the
# procedures below share are declared global.
global block trunk_master levels tap_count tap_width core_x0 core_x1 spine_y

set block [ord::get_db_block]
set core [$block getCoreArea]
set trunk_master [[ord::get_db] findMaster $::env(CSU_TRUNK_CELL)]

proc microns {value} { return [ord::dbu_to_microns $value] }
proc dbu {value} { return [ord::microns_to_dbu $value] }

# ----------------------------------------------------------------------------
# Trunk geometry
# ----------------------------------------------------------------------------

# The trunk splits the core width in halves at every level. Its horizontal
# spine runs along the middle of the north band, above the macro row, and
# every path from the root to a tap has the same length.
set levels    $::env(CSU_TRUNK_LEVELS)
set tap_count [expr {1 << $levels}]
set core_x0   [microns [$core xMin]]
set core_x1   [microns [$core xMax]]
set tap_width [expr {($core_x1 - $core_x0) / $tap_count}]

set macro_top [microns [$core yMin]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, [microns [[$inst getBBox] yMax]])}]
  }
}
set spine_y [expr {($macro_top + $::env(CSU_HALO) + [microns [$core yMax]]) / 2.0}]

# Centre of node INDEX at LEVEL (level 0 is the root, level LEVELS the taps)
proc node_x {level index} {
  global core_x0 core_x1
  set span [expr {($core_x1 - $core_x0) / double(1 << $level)}]
  return [expr {$core_x0 + ($index + 0.5) * $span}]
}

proc sink_x {iterm} {
  set box [$iterm getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Trunk stage at X Y, driven by the net INPUT
proc add_stage {name x y input master} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_clk"]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    } elseif {[$iterm isInputSignal]} {
      $iterm connect $input
    }
  }
  return $output
}

# ----------------------------------------------------------------------------
# Trunk of one clock
# ----------------------------------------------------------------------------

# Builds the trunk below the clock mux MUX for the clock NAME, moves every
# sink of the mux output to the tap above it, and returns the tap nets.
# Segments longer than the repeater distance get evenly spaced repeaters.
proc build_trunk {name mux} {
  global block levels tap_width core_x0 tap_count spine_y trunk_master

  set root [[[$block findInst $mux] findITerm X] getNet]
  set sinks [dict create]
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} continue
    set tap [expr {int(([sink_x $iterm] - $core_x0) / $tap_width)}]
    set tap [expr {min(max($tap, 0), $tap_count - 1)}]
    dict lappend sinks $tap $iterm
  }

  # Nodes that have sinks below them
  set used [dict create]
  foreach tap [dict keys $sinks] {
    for {set level $levels} {$level >= 0} {incr level -1} {
      dict set used "$level [expr {$tap >> ($levels - $level)}]" 1
    }
  }

  # Delay cells and the root stage beside the mux
  lassign [[$block findInst $mux] getLocation] mux_x mux_y
  set input $root
  set delay_cells 0
  if {[info exists ::env(CSU_DELAY_CELLS_$name)]} { set delay_cells $::env(CSU_DELAY_CELLS_$name) }
  set delay_master [[ord::get_db] findMaster $::env(CSU_FEED_CELL)]
  for {set step 0} {$step < $delay_cells} {incr step} {
    set input [add_stage "${name}_trunk_delay_$step" [microns $mux_x] [microns $mux_y] $input $delay_master]
  }
  set nets [dict create]
  dict set nets "0 0" [add_stage "${name}_trunk_0_0" [microns $mux_x] [microns $mux_y] $input $trunk_master]
  set from_x [microns $mux_x]
  set from_y [microns $mux_y]
  dict set position "0 0" [list $from_x $from_y]

  set repeat [expr {double($::env(CSU_TRUNK_REPEAT))}]
  for {set level 1} {$level <= $levels} {incr level} {
    for {set index 0} {$index < (1 << $level)} {incr index} {
      if {![dict exists $used "$level $index"]} continue
      set parent "[expr {$level - 1}] [expr {$index >> 1}]"
      lassign [dict get $position $parent] from_x from_y
      set to_x [node_x $level $index]
      set to_y $spine_y
      set drop [expr {abs($from_y - $to_y)}]
      set length [expr {$drop + abs($to_x - $from_x)}]
      set net [dict get $nets $parent]
      set repeaters [expr {int(ceil($length / $repeat)) - 1}]
      for {set step 1} {$step <= $repeaters} {incr step} {
        set along [expr {$length * $step / ($repeaters + 1)}]
        if {$along <= $drop} {
          set x $from_x
          set y [expr {$from_y + ($to_y - $from_y) * $along / $drop}]
        } else {
          set x [expr {$from_x + ($to_x > $from_x ? 1 : -1) * ($along - $drop)}]
          set y $to_y
        }
        set net [add_stage "${name}_trunk_${level}_${index}_r$step" $x $y $net $trunk_master]
      }
      if {$level == $levels} {
        dict set nets "$level $index" [add_stage "${name}_tap_$index" $to_x $to_y $net $trunk_master]
      } else {
        dict set nets "$level $index" [add_stage "${name}_trunk_${level}_$index" $to_x $to_y $net $trunk_master]
      }
      dict set position "$level $index" [list $to_x $to_y]
    }
  }

  # Sinks onto the taps
  set taps {}
  dict for {tap iterms} $sinks {
    set net [dict get $nets "$levels $tap"]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    lappend taps [$net getName]
  }
  # Stages from the mux to a tap
  set stages 0
  set inverters 0
  set net [dict get $nets "$levels [lindex [dict keys $sinks] 0]"]
  while {$net ne $root} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    incr stages
    if {[string match *inv* [[$driver getMaster] getName]]} { incr inverters }
    set net [[$driver findITerm A] getNet]
  }
  if {$inverters % 2} {
    error "clock_tree: $name trunk inverts the clock ($inverters inverters)"
  }
  puts "clock_tree: $name has [llength $taps] taps over [dict size $used] nodes and $stages stages"
  return $taps
}

# ----------------------------------------------------------------------------
# Clock gates at the leaves
# ----------------------------------------------------------------------------

# Splits a list of iterms in halves across the longer side of their box
# until each part holds at most SIZE of them within SPAN um on each side.
proc split_sinks {iterms size span} {
  if {[llength $iterms] == 1} { return [list $iterms] }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $size && max($width, $height) <= [dbu $span]} { return [list $iterms] }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] { lappend sorted [lindex $pair 1] }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                 [split_sinks [lrange $sorted $half end] $size $span]]
}

# Every clock gate is copied once for each cluster of its registers, and
# each copy stands among its cluster in place of a leaf buffer, so that
# gated and free registers see the same number of stages. The first cluster
# keeps the original gate.
set gates {}
foreach inst [$block getInsts] {
  if {[$inst findITerm GCLK] ne "NULL"} { lappend gates $inst }
}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} { lappend sinks $iterm }
  }
  set clusters [split_sinks $sinks $::env(CSU_GATE_CLUSTER) $::env(CSU_GATE_SPAN)]
  set index 0
  foreach cluster $clusters {
    set sum_x 0
    set sum_y 0
    foreach iterm $cluster {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $cluster]}]
    set y [expr {$sum_y / [llength $cluster]}]
    if {$index == 0} {
      $gate setLocation $x $y
    } else {
      set name "[$gate getName]_leaf_$index"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "${name}_clk"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $cluster {
        $iterm disconnect
        $iterm connect $net
      }
    }
    incr index
  }
  puts "clock_tree: [$gate getName] drives [llength $sinks] registers through [llength $clusters] copies"
}

# ----------------------------------------------------------------------------
# clk_scan feed
# ----------------------------------------------------------------------------

# clk_scan runs from the west edge to the three clock muxes at mid-north. It
# is no clock of the flow's constraints, so placement kept its buffers off
# (resize.tcl) or, in older databases, buffered it as data. Those buffers
# are removed and the net gets a chain of clock buffers instead.
set scan_port [$block findBTerm clk_scan]
set scan_net [$scan_port getNet]
$scan_net setDoNotTouch false
set mux_pins {}
set pending [list $scan_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} continue
    if {[string match u_*_mux.mux [$inst getName]]} {
      lappend mux_pins $iterm
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
    $iterm disconnect
    odb::dbInst_destroy $inst
  }
  if {$net ne $scan_net} { odb::dbNet_destroy $net }
}
if {[llength $mux_pins] != 3} {
  error "clock_tree: clk_scan reaches [llength $mux_pins] clock muxes, not 3"
}
foreach iterm $mux_pins { $iterm disconnect }

set feed_master [[ord::get_db] findMaster $::env(CSU_FEED_CELL)]
set port_box [[lindex [$scan_port getBPins] 0] getBBox]
set from_x [expr {[microns [$core xMin]] + 5.0}]
set from_y [microns [$port_box yMin]]
lassign [[[lindex $mux_pins 0] getInst] getLocation] to_x to_y
set to_x [microns $to_x]
set to_y [microns $to_y]
set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
set count [expr {int(ceil($length / $::env(CSU_TRUNK_REPEAT))) + 1}]
set net $scan_net
set feed {}
for {set step 0} {$step < $count} {incr step} {
  set along [expr {$length * $step / ($count - 1)}]
  set rise [expr {abs($to_y - $from_y)}]
  if {$along <= $rise} {
    set x $from_x
    set y [expr {$from_y + ($to_y > $from_y ? 1 : -1) * $along}]
  } else {
    set x [expr {$from_x + ($along - $rise)}]
    set y $to_y
  }
  set net [add_stage "clk_scan_feed_$step" $x $y $net $feed_master]
  lappend feed "clk_scan_feed_$step"
}
foreach iterm $mux_pins { $iterm connect $net }
puts "clock_tree: clk_scan reaches the clock muxes through $count buffers"

# ----------------------------------------------------------------------------
# Trunks and local trees
# ----------------------------------------------------------------------------

# clk_host is asynchronous to the others, but in shift mode clk_scan drives
# all three trees, so clk_host gets the same trunk to keep its registers
# within reach of the scan ports' budget and of the other domains' hold.
set tree_nets {}
foreach {clock mux} {clk_core u_core_mux.mux clk_smp u_smp_mux.mux clk_host u_host_mux.mux} {
  lappend tree_nets {*}[build_trunk $clock $mux]
}

# The tree builder works below the taps only, so the trunk is not buffered
# again, and the gate copies drive their clusters directly.

# Supplies of the new cells, which global_connect leaves alone once they are
# dont_touch
global_connect

# The tree builder clones every clock inverter next to its loads, and timing
# repair would resize the trunk or buffer clk_scan as data, so both are left
# untouched.
set_dont_touch [get_cells {clk_*_trunk_* clk_*_tap_* clk_scan_feed_*}]
set_dont_touch [get_nets {clk_scan clk_scan_feed_*}]

# The tree builder moves the taps in spite of dont_touch, so their places
# are kept for the step after it.
set ::csu_trunk_places [dict create]
foreach inst [get_cells {clk_*_trunk_* clk_*_tap_*}] {
  set db_inst [sta::sta_to_db_inst $inst]
  dict set ::csu_trunk_places [$db_inst getName] [$db_inst getLocation]
}

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CSU_LEAF_SIZE) \
  -sink_clustering_max_diameter $::env(CSU_LEAF_DIAMETER) \
  -clk_nets [join $tree_nets]]
