# ============================================================================
# session.tcl            Layout, corner, parasitics and mode for a check
# ============================================================================

# Inputs by environment: CSU_ODB (layout), CSU_CORNER (Liberty corner name),
# CSU_SPEF (SPEF of that corner, or "estimate" for placement parasitics) and
# CSU_SDC (the mode's constraint files, from the project root).
set project [file normalize [file dirname [info script]]/../..]
set pdk [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
if {![info exists check]} { set check session }
foreach name {CSU_ODB CSU_CORNER CSU_SPEF CSU_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "$check: FAIL $name is not set"
    exit 1
  }
}
set corner $::env(CSU_CORNER)
set spef $::env(CSU_SPEF)
set sdc_files $::env(CSU_SDC)

# ----------------------------------------------------------------------------
# Liberty and layout
# ----------------------------------------------------------------------------

# The SRAM macros have a typical view only, which is read at every corner.
set libs [list $pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
foreach name {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  lappend libs $pdk/sky130A/libs.ref/sky130_sram_macros/lib/${name}_TT_1p8V_25C.lib
}
set inputs [concat $libs [list $::env(CSU_ODB)] [lmap file $sdc_files {file join $project $file}]]
if {$spef ne "estimate"} { lappend inputs $spef }
foreach file $inputs {
  if {![file readable $file]} {
    puts "$check: FAIL cannot read $file"
    exit 1
  }
}

suppress_message STA 1212
foreach lib $libs { read_liberty $lib }
read_db $::env(CSU_ODB)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The parasitics come ahead of the constraints, because the SDC asks for the
# mean clock arrival at the registers to place its port delays.
if {$spef eq "estimate"} {
  source $flow_home/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: estimated from placement, not extracted"
} else {
  # The SPEF of a flat layout may use | as its divider, because the cell
  # names hold slashes. The reader is set to the file's own divider.
  set divider /
  set stream [open $spef]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match {\*D_NET*} $line]} break
  }
  close $stream
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  puts "parasitics: $spef"
  report_parasitic_annotation
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The constraints read the built tree (clock_tree_built) and are sourced from
# the project root, as in the flow and in sign-off.
set ::clock_tree_built 1
set here [pwd]
cd $project
foreach file $sdc_files { source $file }
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
puts "corner: $corner, constraints: $sdc_files"
