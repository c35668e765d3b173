# Rudbeckia-EQ: limits of the specification, shared by the base and the reduced outline
kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.0
uncertainty_ns = [0.05, 0.21]

# register clock, core clock divided by two
[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 14.0
uncertainty_ns = [0.05, 0.21]

# scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

# samples, west edge
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"
load_ff = 20

# symbols, east edge
[[timing.port]]
name = "symbol_*"
modes = ["func"]
output_ns = [0.0, 3.15]
driver = "sg13g2_buf_4"
load_ff = 20

# AXI4-Lite on the register clock, south edge
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "sg13g2_buf_4"
load_ff = 20

# status to the decoder, north edge
[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

# tester budget in scan shift, a quarter of the shift period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# one symbol every six core clocks, from the sustained workload
[[goal]]
figure = "bench_clocks_per_symbol"
max = 6.0

# outline frozen with the RTL: 3,886.08 x 971.46 um (4:1, 50% by the starting definition);
# the reduced outline keeps the width and gives up height, so it lies below this too
[[goal]]
figure = "die_area_um2"
max = 3776000
