# rsm_top: the specification's limits for the top level

kind = "block"
kit  = "asap7"
cells = 28000                      # twice the 14,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 1.5                  # the top's share of the 2% per rail; a slice keeps 0.5%

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { serdes_rx = 150.0, fakeregfile_64x64 = 4.0 }

# core_clk by mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# egress to the traffic manager
[[timing.port]]
name     = "eg_ready"
modes    = ["func"]
input_ns = [0.0, 0.445]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name      = "eg_*"
modes     = ["func"]
output_ns = [0.0, 0.355]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# clock, reset and scan pins, and every port in scan shift
[[timing.port]]
name       = "*"
modes      = ["func", "shift"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5

# throughput and latency from the testbench
[[goal]]
figure = "bench_egress_load_pct"   # FIGURE egress_load_pct of the workload run
min    = 95

[[goal]]
figure = "bench_max_latency_cycles" # FIGURE latency_cycles, printed only with egress idle
max    = 16

# outline at RTL freeze: four slices of the 54% outline in one row, channels of at most 12 um,
# twice as wide as tall
[[goal]]
figure = "die_area_um2"
max    = 204000
