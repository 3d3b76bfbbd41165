# DESIGN
foreach lib $::env(TT_LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform gives M8 and M9 no resistance; these are the extraction
# rules' values, as the flow sets them.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# WORKLOAD
# The activity file of a sign-off run keeps its figures in its own namespace.
namespace eval ::so {}
source $::env(ACTIVITY)

# POWER
sta::with_output_to_variable text { report_power -digits 6 }
puts $text
if {![regexp {\nTotal\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
  error "power_check: no total in the power report"
}
set macro_mw 0.0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {![dict exists $::env(MACRO_MW) $master]} { error "power_check: no fixed power for macro $master" }
  set macro_mw [expr {$macro_mw + [dict get $::env(MACRO_MW) $master]}]
  incr macros
}
set power_mw [expr {$total * 1e3 + $macro_mw}]
puts [format "power_check: power %.3f mW (internal %.3f, switching %.3f, leakage %.3f, fixed power of %d macros %.3f)" \
  $power_mw [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] $macros $macro_mw]
foreach group {Sequential Combinational Clock Macro Pad} {
  if {[regexp "\n$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> - - - part]} {
    puts [format "power_check: group %-13s %.3f mW" $group [expr {$part * 1e3}]]
  }
}

# BY UNIT AND MACRO
# Cells count to the unit of their first name part; the clock tree,
# repair buffers and fill at the top count as "top". A macro's line adds
# its fixed power, and its clock pin's toggle rate gives its clock events
# per core_clk cycle.
set scene [sta::cmd_scene]
set units [dict create]
set core_rate [lindex [get_property [get_ports core_clk] activity] 0]
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  lassign [sta::instance_power $inst $scene] internal switching leakage
  set power [expr {($internal + $switching + $leakage) * 1e3}]
  set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
  if {![dict exists $units $unit]} { dict set units $unit 0.0 }
  dict set units $unit [expr {[dict get $units $unit] + $power}]
  set master [get_property [get_cells $name] ref_name]
  if {[dict exists $::env(MACRO_MW) $master]} {
    set clock_rate [lindex [get_property [get_pins $name/clk] activity] 0]
    puts [format "power_check: macro %-42s %-18s %.3f mW with %.1f fixed, %.3f clock events a cycle" \
      $name $master [expr {$power + [dict get $::env(MACRO_MW) $master]}] [dict get $::env(MACRO_MW) $master] \
      [expr {$clock_rate / $core_rate}]]
  }
}
foreach unit [lsort [dict keys $units]] {
  puts [format "power_check: unit %-16s %.3f mW" $unit [dict get $units $unit]]
}

# STATIC DROP
# Each rail is fed over its straps on the top supply layer.
set supply 0.7
set failed 0
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set voltages $::env(WORK)/$net.voltages.csv
  file delete $voltages
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $voltages
  set drop_mv ""
  set nodes 0
  set handle [open $voltages]
  gets $handle
  while {[gets $handle line] >= 0} {
    set voltage [lindex [split $line ,] end]
    if {![string is double -strict [string trim $voltage]]} { error "power_check: unparsed line in $voltages: $line" }
    set drop [expr {abs(($net eq "VDD" ? $supply : 0.0) - $voltage) * 1e3}]
    if {$drop_mv eq "" || $drop > $drop_mv} { set drop_mv $drop }
    incr nodes
  }
  close $handle
  if {$nodes == 0} { error "power_check: no node voltages for $net" }
  set percent [expr {100.0 * $drop_mv / ($supply * 1e3)}]
  set result [expr {$percent <= $::env(DROP_LIMIT_PCT) ? "ok" : "MISS"}]
  if {$result ne "ok"} { set failed 1 }
  puts [format "power_check: drop %s %.2f mV, %.2f%% of %.2f V (at most %s%%) %s" $net $drop_mv $percent $supply $::env(DROP_LIMIT_PCT) $result]
}

if {[info exists ::env(POWER_LIMIT_MW)] && $power_mw > $::env(POWER_LIMIT_MW)} {
  puts [format "power_check: power %.3f mW over %s mW MISS" $power_mw $::env(POWER_LIMIT_MW)]
  set failed 1
}
puts "power_check: [expr {$failed ? {FAIL} : {PASS}}]"
if {$failed} { exit 1 }
