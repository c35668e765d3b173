design = "design.json"
patience = 4

# clk_reg is clk divided by two outside the block, rising edges aligned, and the SDC times the
# two as one synchronous pair
related_clocks = [["clk", "clk_reg"]]

[files]
synth = "build/flow/results/ihp-sg13g2/rudbeckia_eq/$variant/1_synth.v"
odb = "build/flow/results/ihp-sg13g2/rudbeckia_eq/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/rudbeckia_eq/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The kit's extra rule decks run flat on one thread each. On the routed GDS of run 11 two of them
# (extra0 and extra4) had not finished after 2.5 hours, while the main rules took 25 minutes. Over
# 10,000 cells a release run leaves the extra rules out, so every run here does the same.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The register map is word-aligned, so the byte-address bits of both AXI address channels are
# ignored, as AXI4-Lite allows for 32-bit data.
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "word-aligned register map; the byte-address bits are ignored"

# scan chains are stitched in the flow, after synthesis
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are inserted and stitched by the flow after synthesis"

# Ports that the specification gives no budget. Resets, test inputs and scan
# ports come from the top level's registers on the same clock, so half a
# period from outside is allowed, as for the status outputs.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "reg_rst_n"
modes = ["func"]
input_ns = [0.0, 7.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_enable"
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

# the last chain runs on clk_reg
[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 7.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 7.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "clk*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

# test_mode is low in functional operation, as the interface specification requires, so the
# bench holds it low and these paths are taken only in scan
[[coverage.exclude]]
module = "eq_reset_sync"
text = ["assign reset = test_mode ? !reset_n : held;"]
reason = "the synchronizer bypass is selected only with test_mode high, which is scan operation"

[[coverage.exclude]]
module = "eq_reg_bank"
text = ["end else if (cfg_write) begin"]
reason = "cfg_clk is gated by cfg_write or reg_reset, so with test_mode low the registers are never clocked with both low; only the gate's test enable clocks them otherwise"
