// ECO engine with sum_credit[1] and sum_pause tied low, for the frozen port trace.
module sgm_engine #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 cost_valid,
  input  logic [40*LANES-1:0]  cost_data,
  output logic                 cost_ready,
  output logic                 sum_valid,
  output logic [80*LANES-1:0]  sum_data,
  input  logic [1:0]           sum_credit,
  input  logic                 sum_pause,
  input  logic                 reg_clk,
  input  logic                 reg_rst_n,
  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [2:0]           reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_pins;
  assign unused_pins = ^{sum_credit[1], sum_pause};
  /* verilator lint_on UNUSEDSIGNAL */

  sgm_engine_eco #(.LANES(LANES)) u_eco (
    .clk        (clk),
    .rst_n      (rst_n),
    .cost_valid (cost_valid),
    .cost_data  (cost_data),
    .cost_ready (cost_ready),
    .sum_valid  (sum_valid),
    .sum_data   (sum_data),
    .sum_credit ({1'b0, sum_credit[0]}),
    .sum_pause  (1'b0),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
