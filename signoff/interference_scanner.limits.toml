kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.941

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "agc_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.0, 0.510]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[routing]
top_layer = "M7"

[[goal]]
figure = "bench_fft_cycles"
max = 11500

[[goal]]
figure = "bench_cmd_latency_cycles"
max = 24

# outline fixed at RTL freeze: 257.04 x 217.08 um die from 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 55800
