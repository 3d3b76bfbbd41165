# Release 3.0, the 1.25 GHz speed grade: scan shift stays at 100 MHz in
# both domains, as in the 1.125 GHz block.

# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# TEST CONTROLS
# Shift mode selects the scan inputs of every flop, holds both clock gates
# open and lets the reset pins reach their domains directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# INTERFACE
set core_period 10000
set cfg_period 10000
set sample_in_delay 4000
set sample_out_delay 4000
set register_delay 4000
source constraints/curassow_pdm_interface.sdc
