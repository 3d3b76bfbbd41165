set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set block [ord::get_db_block]
set reports $::env(REPORTS)
set name $::env(REPORT_NAME)
extract_parasitics -for_timing
report_stage $name ""

# NEW LOGIC
# Setup at the slow corner and hold at the fast one, through the read term
# into the count, into READ_CLEAR, and into read data bit 1. A database
# without the patch reports the same endpoints through the old nets.
set groups [list \
  "read term into the count" [get_pins -hierarchical {u_clip_count.count*/D}] \
  "write of READ_CLEAR" [get_pins -quiet spare_*_sdfhx1_*/D] \
  "read data bit 1" [get_pins {u_reg_port.core_rdata[1]$_DFFE_PP_/D}]]
set paths [open $reports/$name.new_paths.txt w]
foreach {what ends} $groups {
  foreach {delay scene} {max slow min fast} {
    set found [expr {[llength $ends] ? [find_timing_paths -path_delay $delay -scenes $scene -to $ends] : {}}]
    set connected {}
    foreach path $found {
      if {[get_property $path slack] ne "INF"} { lappend connected $path }
    }
    if {![llength $connected]} {
      puts $paths "## $what, $delay at $scene: no timed path"
      puts "$name: $what worst $delay slack at $scene none"
      continue
    }
    sta::with_output_to_variable text [list report_checks -path_delay $delay -scenes $scene -to $ends -format full_clock -digits 1]
    puts $paths "## $what, $delay at $scene"
    puts $paths $text
    puts [format "%s: %s worst %s slack at %s %.1f ps" $name $what $delay $scene [get_property [lindex $connected 0] slack]]
  }
}
close $paths

# CLOCK LEAF OF READ_CLEAR
# The leaf that takes the spare flop, with every sink, at both corners.
set links [open $::env(SCAN_LINKS)]
gets $links line
close $links
set leaf [$block findNet [lindex $line 2]]
if {$leaf eq "NULL"} { error "$name: no clock leaf [lindex $line 2]" }
set pins {}
foreach iterm [$leaf getITerms] {
  if {[$iterm isInputSignal]} { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
}
set leaves [open $reports/$name.leaf.txt w]
foreach corner $corners {
  set values [lmap pin $pins { clock_arrival $pin $corner core_clk }]
  set line [format "%s %s: %d sinks, insertion %.1f to %.1f ps, skew %.1f ps" [$leaf getName] $corner [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  puts $leaves $line
  puts "$name: $line"
}
close $leaves
