set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# The route is kept even with overflow, so that its congestion and timing
# can be judged; the detailed route refuses such a database.
proc route_globally {} {
  global_route -verbose -allow_congestion -congestion_report_file $::env(REPORTS)/global_route.congestion.rpt
  estimate_parasitics -global_routing
}
route_globally
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
route_globally

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
report_stage global_route -global_routing
