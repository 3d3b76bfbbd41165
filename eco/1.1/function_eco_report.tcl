set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set block [ord::get_db_block]
set reports $::env(REPORTS)
extract_parasitics -for_timing
report_stage function_eco_final ""

# NEW LOGIC
# Setup at the slow corner and hold at the fast one, for the count and
# the register read path, which the patch made anew.
set count_ends [get_pins -hierarchical {u_clip_count.count*/D}]
set read_ends [get_pins -hierarchical {u_reg_port.core_rdata*/D}]
set flag_ends [get_pins -hierarchical {u_derotator.g_lane*clip*/D}]
set paths [open $reports/function_eco.new_paths.txt w]
foreach {what ends} [list count $count_ends "read data" $read_ends "clip flags" $flag_ends] {
  foreach {delay scene} {max slow min fast} {
    sta::with_output_to_variable text [list report_checks -path_delay $delay -scenes $scene -to $ends -format full_clock -digits 1]
    puts $paths "## $what, $delay at $scene"
    puts $paths $text
    regexp {(-?[0-9.]+)\s+slack} $text -> slack
    puts "function_eco: $what worst $delay slack at $scene $slack ps"
  }
}
close $paths

# CHANGED CLOCK LEAVES
set leaves [open $reports/function_eco.leaves.txt w]
foreach inst [$block getInsts] {
  if {![string match {u_clip_count.count*} [$inst getName]] && ![string match {u_derotator.g_lane*clip*} [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  dict set leaf_nets [$net getName] 1
}
dict for {net _} $leaf_nets {
  set pins {}
  foreach iterm [[$block findNet $net] getITerms] {
    if {[$iterm isInputSignal]} { lappend pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
  }
  foreach corner $corners {
    set values [lmap pin $pins { clock_arrival $pin $corner core_clk }]
    puts $leaves [format "%s %s: %d sinks, insertion %.1f to %.1f ps, skew %.1f ps" $net $corner [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
}
close $leaves
