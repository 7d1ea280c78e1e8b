kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.225]

[[timing.port]]
name = ["cost_valid", "cost_data"]
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cost_ready"
modes = ["func"]
output_ns = [0.0, 3.4]
load_ff = 10

[[timing.port]]
name = ["sum_valid", "sum_data"]
modes = ["func"]
output_ns = [0.0, 3.4]
load_ff = 10

[[timing.port]]
name = ["sum_credit", "sum_pause"]
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata"]
modes = ["func"]
input_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["reg_ack", "reg_rdata"]
modes = ["func"]
output_ns = [0.0, 9.0]
load_ff = 10

[[goal]]
figure = "bench_pixels_per_cycle"
min = 0.94

[[goal]]
figure = "bench_latency_cycles"
max = 9

[[goal]]
figure = "die_area_um2"
max = 4572600
