# Power of an unrouted database on a simulated workload, with wires
# estimated from placement, for judging a change before routing. The
# macros' fixed power of the specification is added.
foreach lib $::env(TT_LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {M4 M5}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# WORKLOAD
# The activity file of a sign-off run keeps its figures in its own namespace.
namespace eval ::so {}
source $::env(ACTIVITY)

# TOTALS
sta::with_output_to_variable text { report_power -digits 6 }
puts $text
if {![regexp {\nTotal\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
  error "power_estimate: no total in the power report"
}
set macro_mw 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  foreach {name mw} $::env(MACRO_MW) {
    if {$master eq $name} { set macro_mw [expr {$macro_mw + $mw}] }
  }
}
puts [format "power_estimate: %.3f mW (internal %.3f, switching %.3f, leakage %.3f, macros' fixed %.3f)" \
  [expr {$total * 1e3 + $macro_mw}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] $macro_mw]
