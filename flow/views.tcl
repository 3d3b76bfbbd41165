source flow/config.tcl
set ::clock_tree_built 1
set corner $::env(CORNER)
set out $::env(OUT_DIR)/$design

# DESIGN
read_db $::env(IN_DB)
read_liberty [expr {$corner eq "slow" ? $::env(LIB_FILES) : $::env(FAST_LIB_FILES)}]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out.$corner.spef
read_spef $out.$corner.spef

# TIMING VIEW
# One corner a session, so that the fast view keeps its own clock-to-output.
write_timing_model -library_name ${design}_$corner $out.$corner.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The netlist, constraints and abstract come once, with the slow corner.
# Fillers and taps have no function and stay out of the netlist; this
# session writes no database, so they are taken out of it.
if {$corner eq "slow"} {
  remove_fillers
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  write_verilog $out.v
  write_sdc $out.sdc
  write_abstract_lef -bloat_occupied_layers $out.lef
}
