# Purleywood-RDI top level: the specification's limits

kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_64x256 = 5.0

[timing]
max_delay_ns = 0.7

[[timing.clock]]
name = ["clk_core", "clk_lane0", "clk_lane1", "clk_lane2", "clk_lane3"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_mgmt"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["lane*"]
modes = ["func"]
input_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["rs*"]
modes = ["func"]
output_ns = [0.0, 0.470]
load_ff = 10.0

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_output_gbps"
min = 850.0

[[goal]]
figure = "die_area_um2"
max = 109000.0
