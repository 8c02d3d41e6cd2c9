# ============================================================================
# qualify_map.tcl        Cell mapping of the qualification patch
# ============================================================================

yosys -import

read_slang $::env(CSU_PATCH) --top qualify_patch
hierarchy -top qualify_patch
synth -top qualify_patch -flatten -noabc

# The patch is combinational: its registers are created in the database.
select -assert-none t:\$*dff* t:\$*latch*

# The platform keeps the probe and low-power cells out of synthesis, and
# the low-power isolation cells are kept out of the patch as well.
set dont_use {}
set library [read [open $::env(CSU_LIB)]]
foreach {match cell} [regexp -all -inline {cell\s*\(\s*"?(sky130_fd_sc_hd__(?:lpflow|probe)\w+)"?\s*\)} $library] {
  lappend dont_use -dont_use $cell
}
abc -liberty $::env(CSU_LIB) {*}$dont_use -D $::env(ABC_CLOCK_PERIOD_IN_PS)
opt_clean -purge
splitnets -ports
stat -liberty $::env(CSU_LIB)
write_verilog -noattr -noexpr -nohex -nodec $::env(CSU_PATCH_NETLIST)
