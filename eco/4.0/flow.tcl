# FLOORPLAN
# Outline, rows, tracks, window macros and pins of the release 2.0 layout,
# with the two delay macros placed by eco/4.0/floorplan_def.py
set floorplan_from $::env(FLOW_DIR)/start/curassow_pdm.def
# The M5 straps cross the M4 supply pins of the 256 x 256 macros as they
# crossed those of the 256 x 128 banks.
set macro_grid_cells {fakeram7_256x256 fakeram7_64x256}

# REGISTER COPIES
# The macro select steers all 256 capture multiplexers and the row select
# the 128 output multiplexers and the capture clock gate.
set copy_registers {u_coeff.coef_* u_delay_buffer.read_select* u_delay_buffer.row_select*}

# CLOCK TREE
# Spare clusters as in release 2.0, placed once the scan chains are final
set tree_additions {eco/1.1/spare_cells.tcl}
set spare_placement {
  {
    "register port" {u_reg_port* u_regs*}   3
    derotator       {u_derotator*}          5
    solver          {u_solver*}             5
  }
  9
}

# ECO
# In shift mode core_rst_n reached the first stage of its synchronizer
# 2.2 ps short of hold at the fast corner, so it gets a buffer as cfg_rst_n
# has.
lappend reset_hold_buffers core_reset_hold {u_core_reset.meta$_DFF_P_/D}
