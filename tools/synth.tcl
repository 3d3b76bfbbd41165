lassign $argv file_list sdc_file out_dir threads
set_thread_count $threads

# LIBRARIES
# The slow corner of every threshold flavour; the first file sets the units
# (ps, fF) and the macros come last.
read_liberty $env(LIB_FILES)
foreach lef $env(LEF_FILES) {
  read_lef $lef
}

# CELL CHOICE
# The scan cells come in only with the swap after the floorplan.
set_dont_use [concat $env(DONT_USE) SDF*_ASAP7*]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay,
# so that the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# Units keep their names for the reports, while logic is optimised across
# their borders.
set_keep_hierarchy -all -across -min_size 200

# DESIGN
set sources {}
set list [open $file_list]
foreach line [split [read $list] \n] {
  if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list
read_rtl -top curassow_pdm $sources
link_design

# Constraints kept beside a release's own folder source the common
# interface file, which SDC_READ_DIR lets them read.
set sdc_options [list -read_dir /opt/signoff]
if {[info exists env(SDC_READ_DIR)]} {
  lappend sdc_options -read_dir $env(SDC_READ_DIR)
}
read_sdc {*}$sdc_options $sdc_file

# The clock gates are instantiated in the RTL and must stay as placed.
set_dont_touch [get_cells -hierarchical *_gate.u_icg]

# SYNTHESIS
# A release may ask for more effort, or for several builds from other
# seeds of which the best by the estimate stands; both spend run time on
# area.
set effort medium
if {[info exists env(SYNTH_EFFORT)]} {
  set effort $env(SYNTH_EFFORT)
}
set tries {}
if {[info exists env(SYNTH_TRIES)]} {
  set tries [list -tries $env(SYNTH_TRIES)]
}
synthesize -effort $effort {*}$tries -stages $out_dir/stages

report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist -flat -paths $out_dir/curassow_pdm.v
