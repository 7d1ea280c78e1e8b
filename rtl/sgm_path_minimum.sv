// Running minimum of one path over the four groups of a pixel, then its minimum M.
module sgm_path_minimum (
  input  logic        clk,
  input  logic        minimum_clk,
  input  logic [71:0] partial_stage3,
  input  logic [1:0]  group_stage3,
  input  logic [4:0]  cost_minimum_stage4,
  input  logic        restart_stage4,
  input  logic [7:0]  penalty_large_stage4,
  input  logic [7:0]  predecessor_minimum,
  output logic [7:0]  path_minimum
);

  logic [8:0] group_minimum;
  logic [8:0] running_minimum;
  logic [8:0] normalized;
  logic [8:0] ceiling;

  // GROUP MINIMUM
  logic [3:0][8:0] pair_minimum;
  logic [1:0][8:0] quad_minimum;

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      if (partial_stage3[9*(2*pair+1) +: 9] < partial_stage3[9*(2*pair) +: 9]) begin
        pair_minimum[pair] = partial_stage3[9*(2*pair+1) +: 9];
      end else begin
        pair_minimum[pair] = partial_stage3[9*(2*pair) +: 9];
      end
    end
    for (int quad = 0; quad < 2; quad++) begin
      if (pair_minimum[2*quad+1] < pair_minimum[2*quad]) begin
        quad_minimum[quad] = pair_minimum[2*quad+1];
      end else begin
        quad_minimum[quad] = pair_minimum[2*quad];
      end
    end
    if (quad_minimum[1] < quad_minimum[0]) begin
      group_minimum = quad_minimum[1];
    end else begin
      group_minimum = quad_minimum[0];
    end
  end

  always_ff @(posedge clk) begin
    if (group_stage3 == 2'd0 || group_minimum < running_minimum) begin
      running_minimum <= group_minimum;
    end
  end

  // PIXEL MINIMUM
  assign normalized = running_minimum - {1'b0, predecessor_minimum};
  assign ceiling = {4'd0, cost_minimum_stage4} + {1'b0, penalty_large_stage4};

  always_ff @(posedge minimum_clk) begin
    if (restart_stage4) begin
      path_minimum <= {3'd0, cost_minimum_stage4};
    end else if (normalized < ceiling) begin
      path_minimum <= normalized[7:0];
    end else begin
      path_minimum <= ceiling[7:0];
    end
  end

endmodule
