# Curassow-PDM specification limits, derivative with two 256x256 delay macros (release 4.0)
# The 1.125 GHz block with its delay buffer in two fakeram7_256x256 macros
# instead of four fakeram_256x128. Every bar is that of the 1.125 GHz block;
# the new macro's fixed power is that of the 256x128 scaled by its bits
# (2.5 mW for 32 kbit, 5.0 mW for 64 kbit), as 1.2 mW is for the 16 kbit
# window macro. The 256x128 is not in this layout, so it has no entry.
kind = "block"
kit = "asap7"
cells = 104000                        # twice the planned 52,000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_64x256 = 1.2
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

# OUTLINE
# The derivative takes the slot of the 1.125 GHz block: the same die bound.
[[goal]]
figure = "die_area_um2"
max = 28100
