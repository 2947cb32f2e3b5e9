# Alee-SGE top level: specification limits
kind  = "block"
kit   = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 0.9

[[timing.clock]]
name           = "eng_clk"
modes          = ["func"]
period_ns      = 0.9434
uncertainty_ns = [0.010, 0.0283]

[[timing.clock]]
name           = "mesh_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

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

# Descriptor and completion ports
[[timing.port]]
name      = ["desc_*", "cpl_*"]
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Fabric read and write ports
[[timing.port]]
name      = ["fr_*", "wa_*", "wb_*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Pass-through bus
[[timing.port]]
name      = ["pt_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Register ring
[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_64x256 = 3.0, fakeram_256x128 = 3.0, fakeregfile_128x64 = 3.0, fakeregfile_64x64 = 3.0 }

[[goal]]
figure = "bench_read_beats_pct"
min    = 100.0
