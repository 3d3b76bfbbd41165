# Release 4.0, the delay buffer in two 256 x 256 macros: the constraints
# of the 1.125 GHz block, and the SRAM derates on the new macro too.

# CLOCKS
create_clock -name core_clk -period 889 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# TEST CONTROLS
# Functional mode keeps the flops on their data inputs, the clock gates on
# their functional enables and the reset pins behind their synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# INTERFACE
set core_period 889
set cfg_period 5000
set sample_in_delay 578
set sample_out_delay 400
set register_delay 2500
source constraints/curassow_pdm_interface.sdc

# The 256 x 256 macro has a typical view only, as the other SRAM macros,
# so its arcs and checks get the same 10% either way.
set wide_sram_cells [get_lib_cells */fakeram7_256x256]
set_timing_derate -early -cell_delay 0.90 $wide_sram_cells
set_timing_derate -late -cell_delay 1.10 $wide_sram_cells
set_timing_derate -early -cell_check 1.10 $wide_sram_cells
set_timing_derate -late -cell_check 1.10 $wide_sram_cells

# RESET PINS
# core_rst_n is asynchronous and reaches only the first stage of its
# synchronizer in this mode, so its wire is bounded by one core_clk period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n has no clock to hold against, the synchronizer takes any edge.
set_false_path -hold -from [get_ports core_rst_n]

# cfg_rst_n is asynchronous and reaches only the first stage of its
# synchronizer in this mode, so its wire is bounded by one cfg_clk period.
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports cfg_rst_n]
# cfg_rst_n has no clock to hold against, the synchronizer takes any edge.
set_false_path -hold -from [get_ports cfg_rst_n]
