# Ettringite-MME engine: limits of the specification
kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x256 = 4.0
fakeram7_256x32 = 1.5
fakeram7_64x256 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.022]

[[timing.port]]
name = ["route_*", "gather_*", "act_*", "weight_*", "result_*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["apb_sel", "apb_enable", "apb_write", "apb_addr", "apb_wdata", "apb_rdata", "apb_ready", "apb_slverr"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["route_*", "gather_*", "act_*", "weight_*", "result_*", "apb_*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_lane_occupancy_permille"
min = 990

[[goal]]
figure = "bench_macs_per_cycle"

# Outline fixed at RTL freeze: 409.806 x 679.860 um
[[goal]]
figure = "die_area_um2"
min = 278600
max = 278620
