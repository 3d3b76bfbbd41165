# OUTLINE
set design curassow_pdm
set utilization 0.54            ;# cells and macros over the core, at the floorplan
set utilization_tolerance 0.005
set aspect 1.5                  ;# die width over height
set aspect_tolerance 0.01
set core_margin 2.16            ;# die edge to core, eight rows
set strip_density 0.6           ;# planned cell density of the west and east strips

# MACROS
set macro_halo 2.16             ;# rows and cells kept off every macro edge
set accumulator_strip 25.0      ;# least width west of the window macros
set delay_channel 12.96         ;# between the pin edges of a facing pair
set macro_gap 5.184             ;# routing room west and east of the delay buffer
set macro_grid_cells {fakeram_256x128 fakeram7_64x256}  ;# macros whose M4 supply pins the grid joins

# PINS
set pin_sides {
  in_*        left
  out_*       right
  reg_*       bottom
  cfg_*       bottom
  core_clk    top
  core_rst_n  top
  scan_*      top
}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# SCAN
set scan_core_chains 16
set scan_chain_limit 440
set scan_port_edge top          ;# edge of the scan ports, top or right

# PLACEMENT
set place_density 0.62
set usable_cells {}             ;# cells taken back from the dont-use list
set port_buffer_cell BUFx4_ASAP7_75t_L
set tap_distance 25

# REGISTER COPIES
# The limit is 32 sinks a copy. Four are kept in hand for the scan input
# of the next flop in the chain and the gates that repair adds later.
set copy_registers {u_coeff.coef_*}
set copy_sink_limit 28

# CLOCK TREE
set clock_wire_layers {M4 M5}   ;# estimate of clock wires, where the trunks run
set clock_gates {u_est_gate.u_icg u_sol_gate.u_icg}
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_skew 30               ;# ps, tree and routing reserve, every clock
set clock_slew 50               ;# ps at the slow corner, register clock pins
set sram_clock_lead 60          ;# ps, SRAM clock pins ahead of the register mean
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
set sram_branch_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set sram_buffer_delay 20        ;# ps, estimate for choosing the tree net
set sram_tries 16               ;# nearest tree nets tried for each macro
set hold_margin 10              ;# ps at the fast corner
set tree_additions {}           ;# scripts run on the placed design first
set sram_gate_cells {ICGx2_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}

# ECO
# Buffers before the first stage of a reset synchronizer, by name and pin
set reset_hold_buffers {cfg_reset_hold {u_cfg_reset.meta$_DFF_P_/D}}

# FILL
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# RELEASE SETTINGS
# A later release with a layout of its own sets its changes in a file of
# its own, read last.
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
}
