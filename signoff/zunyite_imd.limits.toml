# Zunyite-IMD sign-off limits, from the specification's targets

kind = "block"
kit = "ihp-sg13g2"
# twice the planned 32,000 instances, so synthesis settings alone cannot fail it
cells = 64000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 133 MHz or faster
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

# configuration clock, clk divided by two outside the block
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.25]

# scan shift at 25 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# west pixel stream, the ingest block abuts
[[timing.port]]
name = "pix_in_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

# east coefficient stream
[[timing.port]]
name = "coef_out_*"
modes = ["func"]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

# east reconstructed-pixel stream, the frame-store writer is across the die
[[timing.port]]
name = "recon_out_*"
modes = ["func"]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

# AXI4-Lite on axi_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "sg13g2_buf_4"
load_ff = 10

# every other port, and every port in shift
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# sustained throughput, five lanes in two passes and 12-cycle slots
[[goal]]
figure = "bench_cycles_per_mb"
max = 192

# first pixel of a pair in to its last coefficient and pixel out, 12-cycle slots
[[goal]]
figure = "bench_pair_latency_cycles"
max = 538

# reconstructed edge pixels back to the next block of the macroblock, two 12-cycle slots
[[goal]]
figure = "bench_recon_loop_cycles"
max = 24

# outline fixed at RTL freeze: 2:1, long side west to east, 53% utilization
# (core 2,464.32 x 1,232.28 um inside an 11.34 um margin)
[[goal]]
figure = "die_area_um2"
max = 3125000
