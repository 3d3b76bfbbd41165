set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# DETAILED ROUTE
# A route that still holds overflow would leave shorts behind, so it stops.
global_route -congestion_report_file $::env(REPORTS)/detailed_route.congestion.rpt
detailed_route -output_drc $::env(REPORTS)/detailed_route.drc.rpt

# POST-ROUTE REPAIR
repair_routed_timing -hold_margin $hold_margin \
  -route_args [list -output_drc $::env(REPORTS)/detailed_route.drc.rpt]

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
extract_parasitics -for_timing
report_stage detailed_route ""
