// One lane of the wavefront with its three paths and the three-path sum.
module sgm_lane (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             advance,
  input  logic             output_load,

  // STAGE 1
  input  logic [39:0]      cost,
  input  logic             slot_valid,
  input  logic             first_row,
  input  logic             column_zero,
  input  logic             column_last,
  input  logic [1:0]       group,
  input  logic [7:0]       penalty_small,
  input  logic [7:0]       penalty_large,

  // PREDECESSORS, INDEXED VERTICAL, UPPER LEFT, UPPER RIGHT
  input  logic [2:0][7:0]  predecessor_next_low,
  input  logic [2:0][63:0] predecessor_current,
  input  logic [2:0][7:0]  predecessor_previous_high,
  input  logic [2:0][7:0]  predecessor_minimum,

  output logic [2:0][63:0] path_cost,
  output logic [2:0][7:0]  path_minimum,
  output logic             minimum_load,
  output logic [79:0]      sum_data
);

  localparam int VERTICAL = 0;
  localparam int UPPER_LEFT = 1;
  localparam int UPPER_RIGHT = 2;

  logic        pipeline_clk;
  logic        minimum_clk;
  logic        output_clk;

  logic [39:0] cost_stage2;
  logic [39:0] cost_stage3;
  logic [39:0] cost_stage4;
  logic [71:0] cost_step_stage2;
  logic [71:0] cost_ceiling_stage4;
  logic [7:0]  penalty_large_stage2;
  logic [7:0]  penalty_large_stage3;
  logic [7:0]  penalty_large_stage4;
  logic [1:0]  group_stage2;
  logic [1:0]  group_stage3;
  logic [1:0]  group_stage4;
  logic        slot_valid_stage2;
  logic        slot_valid_stage3;
  logic        slot_valid_stage4;
  logic        slot_valid_stage5;
  logic [2:0]  restart_stage2;
  logic [2:0]  restart_stage4;
  logic [4:0]  cost_minimum;
  logic [4:0]  cost_minimum_stage3;
  logic [4:0]  cost_minimum_stage4;
  logic [2:0][71:0] partial_stage3;
  logic [79:0] sum_stage6;

  // CLOCK GATES
  assign minimum_load = advance & (group_stage4 == 2'd3);

  sgm_clock_gate u_gate_pipeline (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  sgm_clock_gate u_gate_minimum (
    .clk         (clk),
    .enable      (minimum_load),
    .test_enable (scan_en),
    .gated_clk   (minimum_clk)
  );

  sgm_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // TRANSPORT STAGE
  always_ff @(posedge pipeline_clk) begin
    cost_stage2 <= cost;
    penalty_large_stage2 <= penalty_large;
    for (int disparity = 0; disparity < 8; disparity++) begin
      cost_step_stage2[9*disparity +: 9] <= {4'd0, cost[5*disparity +: 5]} + {1'b0, penalty_small};
    end
  end

  always_ff @(posedge pipeline_clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_valid_stage2 <= 1'b0;
      group_stage2 <= 2'd0;
      restart_stage2 <= 3'd0;
    end else begin
      slot_valid_stage2 <= slot_valid;
      group_stage2 <= group;
      restart_stage2[VERTICAL] <= first_row;
      restart_stage2[UPPER_LEFT] <= first_row | column_zero;
      restart_stage2[UPPER_RIGHT] <= first_row | column_last;
    end
  end

  // COST MINIMUM
  logic [3:0][4:0] cost_pair_minimum;
  logic [1:0][4:0] cost_quad_minimum;

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      if (cost_stage2[5*(2*pair+1) +: 5] < cost_stage2[5*(2*pair) +: 5]) begin
        cost_pair_minimum[pair] = cost_stage2[5*(2*pair+1) +: 5];
      end else begin
        cost_pair_minimum[pair] = cost_stage2[5*(2*pair) +: 5];
      end
    end
    for (int quad = 0; quad < 2; quad++) begin
      if (cost_pair_minimum[2*quad+1] < cost_pair_minimum[2*quad]) begin
        cost_quad_minimum[quad] = cost_pair_minimum[2*quad+1];
      end else begin
        cost_quad_minimum[quad] = cost_pair_minimum[2*quad];
      end
    end
    if (cost_quad_minimum[1] < cost_quad_minimum[0]) begin
      cost_minimum = cost_quad_minimum[1];
    end else begin
      cost_minimum = cost_quad_minimum[0];
    end
  end

  // U AND RUNNING MINIMUM STAGES
  always_ff @(posedge pipeline_clk) begin
    cost_stage3 <= cost_stage2;
    cost_stage4 <= cost_stage3;
    cost_minimum_stage3 <= cost_minimum;
    penalty_large_stage3 <= penalty_large_stage2;
    penalty_large_stage4 <= penalty_large_stage3;
    for (int disparity = 0; disparity < 8; disparity++) begin
      cost_ceiling_stage4[9*disparity +: 9] <= {4'd0, cost_stage3[5*disparity +: 5]} + {1'b0, penalty_large_stage3};
    end
    if (group_stage3 == 2'd0 || cost_minimum_stage3 < cost_minimum_stage4) begin
      cost_minimum_stage4 <= cost_minimum_stage3;
    end
  end

  always_ff @(posedge pipeline_clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_valid_stage3 <= 1'b0;
      slot_valid_stage4 <= 1'b0;
      slot_valid_stage5 <= 1'b0;
      group_stage3 <= 2'd0;
      group_stage4 <= 2'd0;
    end else begin
      slot_valid_stage3 <= slot_valid_stage2;
      slot_valid_stage4 <= slot_valid_stage3;
      slot_valid_stage5 <= slot_valid_stage4;
      group_stage3 <= group_stage2;
      group_stage4 <= group_stage3;
    end
  end

  // PATHS
  sgm_path_aggregator u_aggregator_vertical (
    .clk                       (pipeline_clk),
    .reset_n                   (reset_n),
    .cost                      (cost_stage2),
    .group                     (group_stage2),
    .restart                   (restart_stage2[VERTICAL]),
    .cost_step                 (cost_step_stage2),
    .predecessor_next_low      (predecessor_next_low[VERTICAL]),
    .predecessor_current       (predecessor_current[VERTICAL]),
    .predecessor_previous_high (predecessor_previous_high[VERTICAL]),
    .cost_stage4               (cost_stage4),
    .cost_ceiling_stage4       (cost_ceiling_stage4),
    .predecessor_minimum       (predecessor_minimum[VERTICAL]),
    .partial_stage3            (partial_stage3[VERTICAL]),
    .restart_stage4            (restart_stage4[VERTICAL]),
    .path_cost                 (path_cost[VERTICAL])
  );

  sgm_path_aggregator u_aggregator_upper_left (
    .clk                       (pipeline_clk),
    .reset_n                   (reset_n),
    .cost                      (cost_stage2),
    .group                     (group_stage2),
    .restart                   (restart_stage2[UPPER_LEFT]),
    .cost_step                 (cost_step_stage2),
    .predecessor_next_low      (predecessor_next_low[UPPER_LEFT]),
    .predecessor_current       (predecessor_current[UPPER_LEFT]),
    .predecessor_previous_high (predecessor_previous_high[UPPER_LEFT]),
    .cost_stage4               (cost_stage4),
    .cost_ceiling_stage4       (cost_ceiling_stage4),
    .predecessor_minimum       (predecessor_minimum[UPPER_LEFT]),
    .partial_stage3            (partial_stage3[UPPER_LEFT]),
    .restart_stage4            (restart_stage4[UPPER_LEFT]),
    .path_cost                 (path_cost[UPPER_LEFT])
  );

  sgm_path_aggregator u_aggregator_upper_right (
    .clk                       (pipeline_clk),
    .reset_n                   (reset_n),
    .cost                      (cost_stage2),
    .group                     (group_stage2),
    .restart                   (restart_stage2[UPPER_RIGHT]),
    .cost_step                 (cost_step_stage2),
    .predecessor_next_low      (predecessor_next_low[UPPER_RIGHT]),
    .predecessor_current       (predecessor_current[UPPER_RIGHT]),
    .predecessor_previous_high (predecessor_previous_high[UPPER_RIGHT]),
    .cost_stage4               (cost_stage4),
    .cost_ceiling_stage4       (cost_ceiling_stage4),
    .predecessor_minimum       (predecessor_minimum[UPPER_RIGHT]),
    .partial_stage3            (partial_stage3[UPPER_RIGHT]),
    .restart_stage4            (restart_stage4[UPPER_RIGHT]),
    .path_cost                 (path_cost[UPPER_RIGHT])
  );

  sgm_path_minimum u_minimum_vertical (
    .clk                  (pipeline_clk),
    .minimum_clk          (minimum_clk),
    .partial_stage3       (partial_stage3[VERTICAL]),
    .group_stage3         (group_stage3),
    .cost_minimum_stage4  (cost_minimum_stage4),
    .restart_stage4       (restart_stage4[VERTICAL]),
    .penalty_large_stage4 (penalty_large_stage4),
    .predecessor_minimum  (predecessor_minimum[VERTICAL]),
    .path_minimum         (path_minimum[VERTICAL])
  );

  sgm_path_minimum u_minimum_upper_left (
    .clk                  (pipeline_clk),
    .minimum_clk          (minimum_clk),
    .partial_stage3       (partial_stage3[UPPER_LEFT]),
    .group_stage3         (group_stage3),
    .cost_minimum_stage4  (cost_minimum_stage4),
    .restart_stage4       (restart_stage4[UPPER_LEFT]),
    .penalty_large_stage4 (penalty_large_stage4),
    .predecessor_minimum  (predecessor_minimum[UPPER_LEFT]),
    .path_minimum         (path_minimum[UPPER_LEFT])
  );

  sgm_path_minimum u_minimum_upper_right (
    .clk                  (pipeline_clk),
    .minimum_clk          (minimum_clk),
    .partial_stage3       (partial_stage3[UPPER_RIGHT]),
    .group_stage3         (group_stage3),
    .cost_minimum_stage4  (cost_minimum_stage4),
    .restart_stage4       (restart_stage4[UPPER_RIGHT]),
    .penalty_large_stage4 (penalty_large_stage4),
    .predecessor_minimum  (predecessor_minimum[UPPER_RIGHT]),
    .path_minimum         (path_minimum[UPPER_RIGHT])
  );

  // SUM AND OUTPUT STAGES
  sgm_path_sum u_sum (
    .clk         (pipeline_clk),
    .reset_n     (reset_n),
    .slot_valid  (slot_valid_stage5),
    .vertical    (path_cost[VERTICAL]),
    .upper_left  (path_cost[UPPER_LEFT]),
    .upper_right (path_cost[UPPER_RIGHT]),
    .sum         (sum_stage6)
  );

  always_ff @(posedge output_clk or negedge reset_n) begin
    if (!reset_n) begin
      sum_data <= '0;
    end else begin
      sum_data <= sum_stage6;
    end
  end

endmodule
