set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# FILLERS
# Every row is filled, since the kit's checks want the wells and implants
# continuous; the fillers carry no metal but the rails.
filler_placement $filler_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $::env(REPORTS)/fill.drc.rpt

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
extract_parasitics -for_timing
report_stage fill ""
