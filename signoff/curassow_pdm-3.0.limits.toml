# Curassow-PDM specification limits, 1.25 GHz speed grade (release 3.0)
# The same block for 5.0 GBd subcarriers: four samples a cycle at 800 ps.
# The sample-port budgets keep their shares of the period (65% in, 45% out);
# the register port, cfg_clk, scan shift, uncertainty and every other bar
# are those of the 1.125 GHz block.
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
fakeram7_64x256 = 1.2

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.800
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
input_ns = [0.0, 0.520]               # 65% of 800 ps

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.360]              # 45% of 800 ps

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

# OUTLINE
# The speed grade takes the slot of the 1.125 GHz block: the same die bound.
[[goal]]
figure = "die_area_um2"
max = 28100
