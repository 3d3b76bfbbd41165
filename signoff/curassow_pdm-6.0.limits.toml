# Curassow-PDM specification limits, tall slot (release 6.0)
# Release 5.0 laid out in a 1:1.5 slot with its long axis south to north,
# samples in at the north edge and out at the south edge, at 54% starting
# utilization. Every bar is that of the 1.125 GHz block. Fixed power is
# given for the two macro types that this layout holds, and for no other.
kind = "block"
kit = "asap7"
cells = 104000                        # twice the planned 52,000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 2.5
fakeram7_256x256 = 5.0

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# PORTS
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.578]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# GOALS
[[goal]]
figure = "bench_throughput_samples_per_cycle"
min = 4.0

[[goal]]
figure = "bench_sample_latency_cycles"
max = 780

[[goal]]
figure = "bench_matrix_latency_cycles"
max = 160

# AREA
# 5.0's synthesized cells and macros at 54% starting utilization give a die
# of 127.44 x 192.24 um (24,499 um2) within 1% of 1:1.5, 5.0's slot turned.
[[goal]]
figure = "die_area_um2"
max = 25200

# 5.0's goal. The tall slot moves the delay macros' writes and reads about
# 100 um from the ingress and the derotator, which the 5.0 margin must hold.
[[goal]]
figure = "cell_area_um2"
max = 6500
