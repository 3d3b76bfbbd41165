set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set block [ord::get_db_block]
extract_parasitics -for_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ECO
# The last misses are mended in place: fillers out, the repairs, then only
# new and resized cells are legalized, and only their nets routed again.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Shift mode times cfg_rst_n into the first stage of its synchronizer for
# hold, which the functional constraints leave out, so one buffer is added.
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins {u_cfg_reset.meta$_DFF_P_/D}] \
  -buffer_name cfg_reset_hold -net_name cfg_reset_hold
set_dont_touch [get_cells cfg_reset_hold*]

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/eco.drc.rpt

# FILLERS
filler_placement $filler_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $::env(REPORTS)/eco.drc.rpt

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
extract_parasitics -for_timing
report_stage eco ""
