# ubr_engine: sign-off limits from the block implementation specification

kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000                      # twice the planned 31,000 placed cells

[limits]
ir_drop_pct = 3                    # static drop per rail

[timing]
max_slew_ns = 1.0                  # long-life grade, data nets

# Core clock
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 7.52
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]

# Register ring clock
[[timing.clock]]
name           = "ring_clk"
modes          = ["func", "shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]

# Channelizer input, west edge
[[timing.port]]
name     = "chan_*"
modes    = ["func"]
input_ns = [0.0, 3.0]

# Stacker output, east edge
[[timing.port]]
name      = "stk_*"
modes     = ["func"]
output_ns = [0.0, 3.4]

# Register ring, north edge
[[timing.port]]
name     = "ring_in_*"
modes    = ["func"]
input_ns = [0.0, 18.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 18.0]

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Sustained rate per slot, from the workload run
[[goal]]
figure = "bench_slot_ksps"
min    = 11080

# Sample in to sample out
[[goal]]
figure = "bench_latency_cycles"
max    = 32

# Outline fixed at RTL freeze: 3:2 rectangle at 52 % starting utilization
[[goal]]
figure = "die_area_um2"
max    = 1562437
