include = ["signoff/sgm_engine.limits.toml", "signoff/sgm_engine_libraries.toml", "signoff/sgm_engine_power.toml"]
design = "design_eco.json"

[files]
synth = "build/flow/sgm_engine/eco/1_2_yosys.v"
odb = "build/flow/sgm_engine/eco/6_final.odb"
gds = "build/flow/sgm_engine/eco/6_final.gds"

# FROZEN LAYOUT
# The ECO patches the base's final database. Logic cells of the scheduler
# are added and removed, and the ports, pin shapes, pin order, outline and
# clock tree stay as they are. The patch adds no register, so no clock tree
# change is excepted.
[frozen]
start = "build/flow/sgm_engine/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

# At most 250 cells may be added or moved.
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 250

[[mode]]
name = "func"
sdc = "constraints/sgm_engine_func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/sgm_engine_shift.sdc"

# PORTS BEYOND THE LOCKED BUDGETS
# Scan data follows its chain's clock in functional mode, where scan_en holds
# the scan multiplexers on their functional input. In shift mode every
# scan port has most of the 40 ns period.
[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 3.4]
load_ff = 10

[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10

[[timing.port]]
name = ["clk", "reg_clk", "rst_n", "reg_rst_n", "scan_en", "test_mode"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["cost_valid", "cost_data", "sum_credit", "sum_pause"]
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["cost_ready", "sum_valid", "sum_data"]
modes = ["shift"]
output_ns = [0.0, 3.4]
load_ff = 10

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata"]
modes = ["shift"]
input_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["reg_ack", "reg_rdata"]
modes = ["shift"]
output_ns = [0.0, 9.0]
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after placement"

# UNREAD PINS
[[allow]]
what = "unread_input"
names = ["reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "write data above the widest register (the 11-bit row count) is ignored, as the interface states"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets released through two-flop reset synchronizers; rst_n has one on clk for the core and one on reg_clk that holds the register port's requests while the core is in reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test mode takes the resets from the pins and bypasses the synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.commit_request", "u_register_port.commit_acknowledge", "u_register_port.stall_request", "u_register_port.stall_acknowledge"]
reason = "four-phase request and acknowledge levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.commit_data"]
to = ["u_scheduler.waiting_last_band", "u_scheduler.waiting_last_band_lane", "u_scheduler.waiting_last_column", "u_scheduler.waiting_penalty_large", "u_scheduler.waiting_penalty_small"]
reason = "committed set held while the request is high; the core loads it on the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.stall_clear_held"]
to = ["u_scheduler.stall_count"]
reason = "clear flag held while the request is high; the core acts on the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.stall_snapshot"]
to = ["u_register_port.reg_rdata"]
reason = "snapshot taken when the request reaches the core and held; the port reads it after the synchronized acknowledge"
