# Hedonist-NCD: the specification's limits for the flat level ncd

kind = "block"
kit = "asap7"
cells = 160000                  # ceiling: twice the 80,000 planned, since synthesis settings move the count by half

[limits]
ir_drop_pct = 3                 # static drop per rail
clock_slew_ps = 45              # clock pins; the SDC also holds 45 ps at SS

[timing]
max_slew_ns = 0.070             # data, at SS

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.689               # 1.45 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "pcm_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.020]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# frame input, core_clk
[[timing.port]]
name = "s_axis_tready"
modes = ["func"]
output_ns = [0.0, 0.310]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.300]

# PCM output, pcm_clk
[[timing.port]]
name = "m_axis_tready"
modes = ["func"]
input_ns = [0.0, 0.8]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 0.8]

# ring, ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.5]

# every port in scan shift: 30% of the 10 ns period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# every port, every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

# sustained decoding: 48 MACs a cycle over any 50,000 cycles
[[goal]]
figure = "bench_macs_per_kcycle"
min = 48000

# outline fixed at RTL freeze: die 511.56 x 341.82 um
[[goal]]
figure = "die_area_um2"
max = 174862
