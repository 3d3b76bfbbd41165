source flow/config.tcl

# DESIGN
if {[info exists ::env(IN_DB)]} {
  read_db $::env(IN_DB)
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {![info exists ::env(IN_DB)]} {
  read_verilog $::env(NETLIST)
  link_design $design
}
read_sdc $::env(SDC)
set_dont_use $::env(DONT_USE)

# WIRES
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(IN_DB)]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Each stage ends with the same figures, so runs compare line by line.
proc report_stage {name} {
  set reports $::env(REPORTS)
  estimate_parasitics -placement
  report_worst_slack -max -digits 1 > $reports/$name.wns.txt
  report_tns -max -digits 1 > $reports/$name.tns.txt
  report_worst_slack -min -digits 1 > $reports/$name.hold.txt
  report_checks -path_delay max -group_path_count 50 -format end > $reports/$name.ends.txt
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/$name.paths.txt
  report_design_area > $reports/$name.area.txt
}
