set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Worst setup slack of the paths through a set of pins, at the slow corner.
proc worst_through {label pins kind} {
  if {![llength $pins]} { error "try_figures: no pins for $label" }
  if {$kind eq "to"} {
    set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
  } else {
    set paths [find_timing_paths -from $pins -path_delay max -group_path_count 1]
  }
  if {![llength $paths]} { error "try_figures: no timed path $kind $label" }
  puts [format "try_figures: %-34s %8.1f ps" "$label ($kind)" [get_property [lindex $paths 0] slack]]
}

set window [get_cells -hierarchical *u_window_ctrl.u_window.u_macro]
set banks [get_cells -hierarchical *u_delay_buffer.g_bank*.u_macro]
worst_through "window macro inputs" [get_pins -of_objects $window -filter "direction == input"] to
worst_through "window macro outputs" [get_pins -of_objects $window -filter "direction == output"] from
worst_through "delay macro inputs" [get_pins -of_objects $banks -filter "direction == input"] to
worst_through "delay macro outputs" [get_pins -of_objects $banks -filter "direction == output"] from
worst_through "sample inputs" [get_ports in_*] from
worst_through "sample outputs" [get_ports out_*] to
puts [format "try_figures: %-34s %8.1f ps" "setup, all" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts [format "try_figures: %-34s %8.1f ps" "hold, all" [expr {[sta::worst_slack_cmd min] * 1e12}]]
