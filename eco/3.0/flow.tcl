# FLOORPLAN
# Outline, rows, tracks, macros and pins of the release 2.0 layout
set floorplan_from $::env(FLOW_DIR)/start/curassow_pdm.def

# REGISTER COPIES
# Synthesis at high effort builds the pilot lane select as one level of 67
# gates and the bank read select as one of 133, so both are copied as the
# coefficients are.
set copy_registers {u_coeff.coef_* u_ingress.capture_lane* u_delay_buffer.read_select*}
# The lane select samples in_pilot_lane at the port, so each of its copies
# takes the port through a port buffer of its own: the port paths then
# load and pad one flop each, as the other sample inputs do.
set copy_port_buffers 1

# CLOCK TREE
# Spare clusters as in release 1.1, placed once the scan chains are final
set tree_additions {eco/1.1/spare_cells.tcl}
# The register port of the new placement is too compact for four clusters
# 12 um apart, so it takes three and the spread one more, 22 in all.
set spare_placement {
  {
    "register port" {u_reg_port* u_regs*}   3
    derotator       {u_derotator*}          5
    solver          {u_solver*}             5
  }
  9
}

# ECO
# The 800 ps repairs take SLVT cells past the 28% bar, so cells with slack
# go back to LVT after routing, down to a share of 26%, without giving up
# any of the setup slack that routing left.
set slvt_share 0.26
set slvt_batch 400
set slvt_setup_margin 20.0
set slvt_least_slack 20.0
