# FLOORPLAN
# Release 5.0 in a tall slot, laid out by eco/6.0/floorplan_start.tcl: the
# smallest die within the utilization and aspect bounds with its long axis
# south to north, the pins of 5.0 turned a quarter clockwise, and the
# macros in the stacked column or the facing pair.
set floorplan_from $::env(FLOW_DIR)/start/curassow_pdm.def
set macro_place [expr {[info exists ::env(MACRO_PLACE)] ? $::env(MACRO_PLACE) : "pair"}]
set aspect [expr {1 / 1.5}]
set delay_channel 21.168        ;# release 4.0's facing channel, 1,046 macro wires
set macro_grid_cells {fakeram7_256x256 fakeram_256x128}
set pin_sides {
  in_*        top
  out_*       bottom
  reg_*       left
  cfg_*       left
  core_clk    right
  core_rst_n  right
  scan_*      right
}

# SCAN
set scan_port_edge right

# AREA RECOVERY
# Port buffers of the smallest size that drives the port loads, and the
# hold buffers of the kit, which give more delay for their area than the
# plain buffers do.
set port_buffer_cell BUFx2_ASAP7_75t_L
set usable_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}

# REGISTER COPIES
# The macro select steers all 256 capture multiplexers and the row select
# the 128 output multiplexers and the capture clock gate. Synthesis builds
# 5.0's pilot lane select as one level of 67 gates, so it is copied too.
# Two sinks are kept in hand under the 32-sink rule: the scan input of the
# next flop and one for repair.
set copy_registers {u_coeff.coef_* u_ingress.capture_lane* u_delay_buffer.read_select* u_delay_buffer.row_select*}
set copy_sink_limit 30

# CLOCK TREE
# Spare clusters as in release 4.0, placed once the scan chains are final
set tree_additions {eco/1.1/spare_cells.tcl}
set spare_placement {
  {
    "register port" {u_reg_port* u_regs*}   3
    derotator       {u_derotator*}          5
    solver          {u_solver*}             5
  }
  9
}

# HOLD
# Sign-off read hold 2.8 ps under the router on release 4.0 (+9.4 against
# +12.2 ps), so 4 ps in hand at the fast corner keeps it above zero.
set hold_margin 4

# ECO
# Cells with 25 ps of setup slack or more go down a drive size after
# routing, in batches that keep setup at 20 ps and hold at the margin,
# since the rerouting of the changed nets takes about 10 ps back.
set downsize_slack 25.0
set downsize_setup_margin 20.0
set downsize_batch 200
set downsize_passes 3
# A write data inverter taken from x4 to x1 drove both delay macros and a
# flop 53 um away within 320 ps in the flow and at 323 ps at sign-off, over
# the kit's limit, so downsized nets keep 20 ps under it.
set downsize_slew_limit 300

# The tall slot's repair left 29.5% of the cells SLVT against the 28% bar
# (5.0: 25.0%), so cells with slack go back to LVT down to 26%, as in 3.0.
set slvt_share 0.26
set slvt_batch 400
set slvt_setup_margin 20.0
set slvt_least_slack 20.0

# In shift mode core_rst_n reached the first stage of its synchronizer
# 2.2 ps short of hold at the fast corner, so it gets a buffer as cfg_rst_n
# has.
lappend reset_hold_buffers core_reset_hold {u_core_reset.meta$_DFF_P_/D}
