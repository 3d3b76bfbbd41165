foreach variable {DEF NETLIST LEF_FILES} {
  if {![info exists ::env($variable)]} { error "write_netlist: $variable is not set" }
}
if {![file exists $::env(DEF)]} { error "write_netlist: no layout at $::env(DEF)" }

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

# Taps, fill and decaps have no function and no model worth simulating.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
puts "write_netlist: [llength [[ord::get_db_block] getInsts]] instances"
