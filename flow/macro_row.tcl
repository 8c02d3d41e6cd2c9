# ============================================================================
# macro_row.tcl          The seven SRAM macros in row order
# ============================================================================

# Each entry: role, master, instance name pattern, orientation. The order is
# the row from west to east.
set ::macro_roles {
  sb0    sky130_sram_2kbyte_1rw1r_32x512_8 *sb0*    R0
  sb1    sky130_sram_2kbyte_1rw1r_32x512_8 *sb1*    R0
  table  sky130_sram_2kbyte_1rw1r_32x512_8 *table*  R0
  sb2    sky130_sram_2kbyte_1rw1r_32x512_8 *sb2*    R0
  sb3    sky130_sram_2kbyte_1rw1r_32x512_8 *sb3*    R0
  hist_i sky130_sram_1kbyte_1rw1r_32x256_8 *hist_i* MX
  hist_q sky130_sram_1kbyte_1rw1r_32x256_8 *hist_q* MX
}

# Instances by master and name, exactly one for each role
proc macro_row {} {
  set block [ord::get_db_block]
  set row {}
  foreach {role master pattern orient} $::macro_roles {
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "macro_row: [llength $found] instances of $master match $pattern"
    }
    lappend row $role [lindex $found 0] $orient
  }
  return $row
}
