set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set block [ord::get_db_block]

# SHIFT-MODE HOLD
# Shift mode times paths that the functional constraints leave out, such
# as cfg_rst_n into the first stage of its synchronizer, so hold is
# repaired here at the shift clocks. Only new cells are legalized.
extract_parasitics -for_timing
report_worst_slack -min -digits 1
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { lappend locked $inst }
}
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
foreach inst $locked { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/eco_shift.drc.rpt

# FILLERS
filler_placement $filler_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $::env(REPORTS)/eco_shift.drc.rpt

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
extract_parasitics -for_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_stage eco_shift ""
