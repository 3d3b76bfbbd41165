# Setup paths of a placed or clocked database, for scripts/timing_classes.py:
# the worst path to every endpoint below SLACK_MAX (ps), then the worst
# path from the west sample inputs at each input delay in IN_DELAYS (ps).
# The database is timed as its stage timed it: at the slow corner, with
# placement wires, and with propagated clocks once the tree is built.
if {[info exists ::env(CLOCK_TREE)]} {
  set ::clock_tree_built 1
}
source flow/setup.tcl
if {[info exists ::env(CLOCK_TREE)]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set out $::env(OUT_DIR)
file mkdir $out
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(SLACK_MAX) -format json > $out/paths.json
report_tns -max -digits 1 > $out/tns.txt
report_worst_slack -max -digits 1 > $out/wns.txt

# The sample inputs at the locked budget and at others, counted from the
# mean register arrival as the constraints count them.
set inputs [get_ports in_*]
foreach delay $::env(IN_DELAYS) {
  set_input_delay {*}[at_mean_arrival core_clk] -max $delay $inputs
  report_checks -path_delay max -from $inputs -group_path_count 1 -format json > $out/inputs_$delay.json
}
puts "timing_paths: wrote $out"
