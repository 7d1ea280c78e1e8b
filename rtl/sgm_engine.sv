// Three-path semi-global matching aggregation engine.
module sgm_engine #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // COST INPUT
  input  logic                 cost_valid,
  input  logic [40*LANES-1:0]  cost_data,
  output logic                 cost_ready,

  // SUM OUTPUT
  output logic                 sum_valid,
  output logic [80*LANES-1:0]  sum_data,
  input  logic [1:0]           sum_credit,
  input  logic                 sum_pause,

  // REGISTER PORT
  input  logic                 reg_clk,
  input  logic                 reg_rst_n,
  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [2:0]           reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,

  // SCAN
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  localparam int VERTICAL = 0;
  localparam int UPPER_LEFT = 1;
  localparam int UPPER_RIGHT = 2;
  localparam int MINIMA = 3;

  logic core_reset_n;
  logic register_reset_n;
  logic register_core_reset_n;

  logic        commit;
  logic [7:0]  commit_penalty_small;
  logic [7:0]  commit_penalty_large;
  logic [8:0]  commit_width;
  logic [10:0] commit_rows;
  logic        stall_clear;
  logic [31:0] stall_count;

  logic                 input_load;
  logic [40*LANES-1:0]  cost_register;
  logic [LANES-1:0]     lane_advance;
  logic [LANES-1:0]     lane_output_load;
  logic [LANES-1:0]     lane_first_row;
  logic [3:0]           memory_advance;
  logic [3:0]           memory_queue_shift;
  logic [LANES-1:0]     slot_valid;
  logic [LANES-1:0]     column_zero;
  logic [LANES-1:0]     column_last;
  logic                 first_row;
  logic [1:0]           group;
  logic [1:0]           group_stage3;
  logic [7:0]           penalty_small;
  logic [7:0]           penalty_large;
  logic [2:0]           path_read_enable;
  logic [2:0][7:0]      path_read_column;
  logic [2:0][1:0]      path_read_group;
  logic [2:0][7:0]      path_read_column_next;
  logic [2:0][1:0]      path_read_group_next;
  logic                 minima_read_enable;
  logic [7:0]           minima_read_column;
  logic                 writeback_valid;
  logic                 minima_writeback_valid;
  logic [7:0]           writeback_column;
  logic [1:0]           writeback_group;

  logic [LANES-1:0][2:0][63:0] path_cost;
  logic [LANES-1:0][2:0][7:0]  path_minimum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]            minimum_load;   // the last lane feeds no bypass
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0][2:0][7:0]  predecessor_next_low;
  logic [LANES-1:0][2:0][63:0] predecessor_current;
  logic [LANES-1:0][2:0][7:0]  predecessor_previous_high;
  logic [LANES-1:0][2:0][7:0]  predecessor_minimum;

  // PORTS OF THE NEXT REVISION AND SCAN
  // sum_credit[1] and sum_pause are read only by the next revision. The scan
  // chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{sum_credit[1], sum_pause, scan_in};
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = 8'd0;

  // RESETS
  sgm_reset_synchronizer u_reset_core (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  sgm_reset_synchronizer u_reset_register (
    .clk         (reg_clk),
    .reset_n_in  (reg_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (register_reset_n)
  );

  // The register port's view of the core reset
  sgm_reset_synchronizer u_reset_core_register (
    .clk         (reg_clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (register_core_reset_n)
  );

  // REGISTER PORT
  sgm_register_port u_register_port (
    .reg_clk              (reg_clk),
    .reg_reset_n          (register_reset_n),
    .reg_core_reset_n     (register_core_reset_n),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .clk                  (clk),
    .core_reset_n         (core_reset_n),
    .commit               (commit),
    .commit_penalty_small (commit_penalty_small),
    .commit_penalty_large (commit_penalty_large),
    .commit_width         (commit_width),
    .commit_rows          (commit_rows),
    .stall_clear          (stall_clear),
    .stall_count          (stall_count)
  );

  // SCHEDULER
  sgm_scheduler #(.LANES(LANES)) u_scheduler (
    .clk                    (clk),
    .reset_n                (core_reset_n),
    .cost_valid             (cost_valid),
    .cost_ready             (cost_ready),
    .input_load             (input_load),
    .credit_return          (sum_credit[0]),
    .sum_valid              (sum_valid),
    .commit                 (commit),
    .commit_penalty_small   (commit_penalty_small),
    .commit_penalty_large   (commit_penalty_large),
    .commit_width           (commit_width),
    .commit_rows            (commit_rows),
    .stall_clear            (stall_clear),
    .stall_count            (stall_count),
    .lane_advance           (lane_advance),
    .lane_output_load       (lane_output_load),
    .memory_advance         (memory_advance),
    .memory_queue_shift     (memory_queue_shift),
    .slot_valid             (slot_valid),
    .column_zero            (column_zero),
    .column_last            (column_last),
    .first_row              (first_row),
    .group                  (group),
    .penalty_small          (penalty_small),
    .penalty_large          (penalty_large),
    .group_stage3           (group_stage3),
    .path_read_enable       (path_read_enable),
    .path_read_column       (path_read_column),
    .path_read_group        (path_read_group),
    .path_read_column_next  (path_read_column_next),
    .path_read_group_next   (path_read_group_next),
    .minima_read_enable     (minima_read_enable),
    .minima_read_column     (minima_read_column),
    .writeback_valid        (writeback_valid),
    .minima_writeback_valid (minima_writeback_valid),
    .writeback_column       (writeback_column),
    .writeback_group        (writeback_group)
  );

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (input_load) begin
      cost_register <= cost_data;
    end
  end

  // LANES
  // Only lane 0 starts a strip's first row.
  assign lane_first_row = {{(LANES-1){1'b0}}, first_row};

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    sgm_lane u_datapath (
      .clk                       (clk),
      .reset_n                   (core_reset_n),
      .scan_en                   (scan_en),
      .advance                   (lane_advance[lane]),
      .output_load               (lane_output_load[lane]),
      .cost                      (cost_register[40*lane +: 40]),
      .slot_valid                (slot_valid[lane]),
      .first_row                 (lane_first_row[lane]),
      .column_zero               (column_zero[lane]),
      .column_last               (column_last[lane]),
      .group                     (group),
      .penalty_small             (penalty_small),
      .penalty_large             (penalty_large),
      .predecessor_next_low      (predecessor_next_low[lane]),
      .predecessor_current       (predecessor_current[lane]),
      .predecessor_previous_high (predecessor_previous_high[lane]),
      .predecessor_minimum       (predecessor_minimum[lane]),
      .path_cost                 (path_cost[lane]),
      .path_minimum              (path_minimum[lane]),
      .minimum_load              (minimum_load[lane]),
      .sum_data                  (sum_data[80*lane +: 80])
    );

    if (lane > 0) begin : u_bypass
      sgm_lane_bypass u_transfer (
        .clk                       (clk),
        .scan_en                   (scan_en),
        .advance                   (lane_advance[lane]),
        .minimum_load              (minimum_load[lane-1]),
        .path_cost                 (path_cost[lane-1]),
        .path_minimum              (path_minimum[lane-1]),
        .predecessor_next_low      (predecessor_next_low[lane]),
        .predecessor_current       (predecessor_current[lane]),
        .predecessor_previous_high (predecessor_previous_high[lane]),
        .predecessor_minimum       (predecessor_minimum[lane])
      );
    end
  end

  // PATH MEMORIES
  sgm_path_memory u_memory_vertical (
    .clk                       (clk),
    .reset_n                   (core_reset_n),
    .scan_en                   (scan_en),
    .advance                   (memory_advance[VERTICAL]),
    .queue_shift               (memory_queue_shift[VERTICAL]),
    .read_enable               (path_read_enable[VERTICAL]),
    .read_column               (path_read_column[VERTICAL]),
    .read_group                (path_read_group[VERTICAL]),
    .read_column_next          (path_read_column_next[VERTICAL]),
    .read_group_next           (path_read_group_next[VERTICAL]),
    .writeback_valid           (writeback_valid),
    .writeback_column          (writeback_column),
    .writeback_group           (writeback_group),
    .writeback_data            (path_cost[LANES-1][VERTICAL]),
    .predecessor_next_low      (predecessor_next_low[0][VERTICAL]),
    .predecessor_current       (predecessor_current[0][VERTICAL]),
    .predecessor_previous_high (predecessor_previous_high[0][VERTICAL])
  );

  sgm_path_memory u_memory_upper_left (
    .clk                       (clk),
    .reset_n                   (core_reset_n),
    .scan_en                   (scan_en),
    .advance                   (memory_advance[UPPER_LEFT]),
    .queue_shift               (memory_queue_shift[UPPER_LEFT]),
    .read_enable               (path_read_enable[UPPER_LEFT]),
    .read_column               (path_read_column[UPPER_LEFT]),
    .read_group                (path_read_group[UPPER_LEFT]),
    .read_column_next          (path_read_column_next[UPPER_LEFT]),
    .read_group_next           (path_read_group_next[UPPER_LEFT]),
    .writeback_valid           (writeback_valid),
    .writeback_column          (writeback_column),
    .writeback_group           (writeback_group),
    .writeback_data            (path_cost[LANES-1][UPPER_LEFT]),
    .predecessor_next_low      (predecessor_next_low[0][UPPER_LEFT]),
    .predecessor_current       (predecessor_current[0][UPPER_LEFT]),
    .predecessor_previous_high (predecessor_previous_high[0][UPPER_LEFT])
  );

  sgm_path_memory u_memory_upper_right (
    .clk                       (clk),
    .reset_n                   (core_reset_n),
    .scan_en                   (scan_en),
    .advance                   (memory_advance[UPPER_RIGHT]),
    .queue_shift               (memory_queue_shift[UPPER_RIGHT]),
    .read_enable               (path_read_enable[UPPER_RIGHT]),
    .read_column               (path_read_column[UPPER_RIGHT]),
    .read_group                (path_read_group[UPPER_RIGHT]),
    .read_column_next          (path_read_column_next[UPPER_RIGHT]),
    .read_group_next           (path_read_group_next[UPPER_RIGHT]),
    .writeback_valid           (writeback_valid),
    .writeback_column          (writeback_column),
    .writeback_group           (writeback_group),
    .writeback_data            (path_cost[LANES-1][UPPER_RIGHT]),
    .predecessor_next_low      (predecessor_next_low[0][UPPER_RIGHT]),
    .predecessor_current       (predecessor_current[0][UPPER_RIGHT]),
    .predecessor_previous_high (predecessor_previous_high[0][UPPER_RIGHT])
  );

  sgm_minima_memory u_memory_minima (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .advance             (memory_advance[MINIMA]),
    .queue_shift         (memory_queue_shift[MINIMA]),
    .group_stage3        (group_stage3),
    .read_enable         (minima_read_enable),
    .read_column         (minima_read_column),
    .writeback_valid     (minima_writeback_valid),
    .writeback_column    (writeback_column),
    .writeback_minimum   (path_minimum[LANES-1]),
    .predecessor_minimum (predecessor_minimum[0])
  );

endmodule
