kind = "block"
kit = "asap7"
cells = 74000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.2

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "fetch*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.465]

[[timing.port]]
name = "launch_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_rdata"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[goal]]
figure = "bench_hit_gbps"
min = 300.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 8

# outline at RTL freeze: 627.264 x 317.52 um, from the banks at 63% starting utilization, 10 um channels and the 150 um strip
[[goal]]
figure = "die_area_um2"
max = 199170
