source flow/setup.tcl

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# The test controls are under case analysis, which buffer_ports passes
# over, so each gets its root buffer here; repair then builds the scan_en
# tree to every flop.
foreach port {scan_en scan_mode} {
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name ${port}_root -net_name ${port}_tree
}

# REPAIR
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
report_stage place
