# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their arcs and checks get
# 10% either way instead of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# SAMPLE PATH (core_clk)
set_input_delay {*}$core_outside -max $sample_in_delay [get_ports in_*]
set_input_delay {*}$core_outside -min 0 [get_ports in_*]
set_output_delay {*}$core_outside -max $sample_out_delay [get_ports out_*]
set_output_delay {*}$core_outside -min 0 [get_ports out_*]

# REGISTER PORT (cfg_clk)
set register_inputs [get_ports reg_* -filter "direction == input"]
set register_outputs [get_ports reg_* -filter "direction == output"]
set_input_delay {*}$cfg_outside -max $register_delay $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set_output_delay {*}$cfg_outside -max $register_delay $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# RESET PINS
set core_test_delay [expr {0.4 * $core_period}]
set cfg_test_delay [expr {0.4 * $cfg_period}]
set_input_delay {*}$core_outside -max $core_test_delay [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside -max $cfg_test_delay [get_ports cfg_rst_n]
set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]

# SCAN PORTS
# Chains 0 to 15 run on core_clk and chain 16 on cfg_clk.
set core_scan_in [get_ports {scan_en scan_mode}]
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max $core_test_delay $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_test_delay $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$cfg_outside -max $cfg_test_delay [get_ports "scan_in\[16\]"]
set_input_delay {*}$cfg_outside -min 0 [get_ports "scan_in\[16\]"]
set_output_delay {*}$cfg_outside -max $cfg_test_delay [get_ports "scan_out\[16\]"]
set_output_delay {*}$cfg_outside -min 0 [get_ports "scan_out\[16\]"]

# REGISTER HANDSHAKE CROSSINGS
# Request, address and write data wait in cfg_clk flops until the core has
# synchronized the request, so one core_clk period bounds their skew.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The cfg_clk flops hold their value across the crossing, so no hold check.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Acknowledge and read data wait in core_clk flops until the port has
# synchronized the acknowledge, so one core_clk period bounds their skew.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# The core_clk flops hold their value across the crossing, so no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
