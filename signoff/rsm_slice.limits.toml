# rsm_slice: the specification's limits for the reassembly slice

kind = "block"
kit  = "asap7"
cells = 52000                      # twice the 26,000-cell estimate of one slice

[limits]
ir_drop_pct = 0.5                  # the slice's share of the 2% per rail; the top keeps 1.5%

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 10.0 }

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

# outline at RTL freeze: 54% utilization of the slice's rows, by the specification's definition
[[goal]]
figure = "die_area_um2"
max    = 25200
