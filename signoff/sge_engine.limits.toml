# Engine partition: specification limits
kind  = "block"
kit   = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[timing]
max_delay_ns = 0.9

[[timing.clock]]
name           = "eng_clk"
modes          = ["func"]
period_ns      = 0.9434
uncertainty_ns = [0.010, 0.0283]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# Clocks derived from scan_clk in shift
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

[routing]
top_layer = "M5"

[[goal]]
figure = "bench_engine_bytes_per_cycle"
min    = 16.0
