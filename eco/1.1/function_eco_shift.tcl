set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set block [ord::get_db_block]
set reports $::env(REPORTS)

# START CELLS
# The functional session left every cell of the start locked; they keep
# their masters here too.
set start_states {}
set start_nets {}
set states [open $::env(START_STATES)]
while {[gets $states line] >= 0} {
  if {[lindex $line 0] eq "cell"} {
    dict set start_states [lindex $line 1] [lindex $line 2]
  } else {
    dict set start_nets [lindex $line 1] 1
  }
}
close $states
if {![dict size $start_states] || ![dict size $start_nets]} { error "function_eco: no start cells or nets in $::env(START_STATES)" }
foreach inst [$block getInsts] {
  if {[dict exists $start_states [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]]} { $net setDoNotTouch 1 }
}

# SHIFT-MODE HOLD
# The new scan connections are timed here, at the shift clocks.
extract_parasitics -for_timing
report_worst_slack -min -digits 1
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/function_eco_shift.route.drc.rpt
extract_parasitics -for_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# FILLERS
foreach inst [$block getInsts] {
  if {[dict exists $start_states [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_states [$inst getName]]
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]]} { $net setDoNotTouch 0 }
}
filler_placement $filler_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $reports/function_eco.drc.rpt

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
extract_parasitics -for_timing
report_stage function_eco_shift ""
