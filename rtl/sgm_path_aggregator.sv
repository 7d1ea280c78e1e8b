// Path cost aggregation of one path for one group of eight disparities.
module sgm_path_aggregator (
  input  logic        clk,
  input  logic        reset_n,

  // STAGE 2
  input  logic [39:0] cost,
  input  logic [1:0]  group,
  input  logic        restart,
  input  logic [71:0] cost_step,                  // C(d) + P1
  input  logic [7:0]  predecessor_next_low,       // Lp(8g+8)
  input  logic [63:0] predecessor_current,        // Lp(8g) to Lp(8g+7)
  input  logic [7:0]  predecessor_previous_high,  // Lp(8g-1)

  // STAGE 4
  input  logic [39:0] cost_stage4,
  input  logic [71:0] cost_ceiling_stage4,        // C(d) + P2
  input  logic [7:0]  predecessor_minimum,

  output logic [71:0] partial_stage3,
  output logic        restart_stage4,
  output logic [63:0] path_cost
);

  logic [71:0] partial;
  logic [71:0] partial_stage4;
  logic        restart_stage3;
  logic [63:0] path_cost_next;

  // U STAGE
  // The neighbours are compared before the step is added, and C + P1 comes
  // ready from stage 2, so that only one adder follows the bypass wires.
  always_comb begin
    for (int disparity = 0; disparity < 8; disparity++) begin
      logic [7:0] centre;
      logic [7:0] left;
      logic [7:0] right;
      logic       left_exists;
      logic       right_exists;
      logic [7:0] neighbour;
      logic [8:0] straight;
      logic [9:0] stepped;

      centre = predecessor_current[8*disparity +: 8];
      if (disparity == 0) begin
        left = predecessor_previous_high;
        left_exists = group != 2'd0;
      end else begin
        left = predecessor_current[8*(disparity-1) +: 8];
        left_exists = 1'b1;
      end
      if (disparity == 7) begin
        right = predecessor_next_low;
        right_exists = group != 2'd3;
      end else begin
        right = predecessor_current[8*(disparity+1) +: 8];
        right_exists = 1'b1;
      end

      if (!left_exists || (right_exists && right < left)) begin
        neighbour = right;
      end else begin
        neighbour = left;
      end

      straight = {4'd0, cost[5*disparity +: 5]} + {1'b0, centre};
      stepped = {1'b0, cost_step[9*disparity +: 9]} + {2'd0, neighbour};
      if (stepped < {1'b0, straight}) begin
        partial[9*disparity +: 9] = stepped[8:0];
      end else begin
        partial[9*disparity +: 9] = straight;
      end
    end
  end

  always_ff @(posedge clk) begin
    partial_stage3 <= partial;
    partial_stage4 <= partial_stage3;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      restart_stage3 <= 1'b0;
      restart_stage4 <= 1'b0;
    end else begin
      restart_stage3 <= restart;
      restart_stage4 <= restart_stage3;
    end
  end

  // L STAGE
  always_comb begin
    for (int disparity = 0; disparity < 8; disparity++) begin
      logic [8:0] normalized;
      logic [8:0] ceiling;
      logic [4:0] own_cost;

      own_cost = cost_stage4[5*disparity +: 5];
      normalized = partial_stage4[9*disparity +: 9] - {1'b0, predecessor_minimum};
      ceiling = cost_ceiling_stage4[9*disparity +: 9];
      if (restart_stage4) begin
        path_cost_next[8*disparity +: 8] = {3'd0, own_cost};
      end else if (normalized < ceiling) begin
        path_cost_next[8*disparity +: 8] = normalized[7:0];
      end else begin
        path_cost_next[8*disparity +: 8] = ceiling[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    path_cost <= path_cost_next;
  end

endmodule
