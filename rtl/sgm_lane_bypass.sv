// Transfer of path vectors and minima from one lane to the lane below.
module sgm_lane_bypass (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             advance,
  input  logic             minimum_load,

  // UPPER LANE, INDEXED VERTICAL, UPPER LEFT, UPPER RIGHT
  input  logic [2:0][63:0] path_cost,
  input  logic [2:0][7:0]  path_minimum,

  // LOWER LANE
  output logic [2:0][7:0]  predecessor_next_low,
  output logic [2:0][63:0] predecessor_current,
  output logic [2:0][7:0]  predecessor_previous_high,
  output logic [2:0][7:0]  predecessor_minimum
);

  localparam int VERTICAL = 0;
  localparam int UPPER_LEFT = 1;
  localparam int UPPER_RIGHT = 2;

  logic        transfer_clk;
  logic        minimum_clk;

  logic [63:0] upper_right_delay1;
  logic [7:0]  upper_right_delay2;
  logic [63:0] vertical_delay [1:5];
  logic [7:0]  vertical_delay6;
  logic [63:0] upper_left_delay [1:9];
  logic [7:0]  upper_left_delay10;
  logic [7:0]  vertical_minimum_delay;
  logic [7:0]  upper_left_minimum_delay1;
  logic [7:0]  upper_left_minimum_delay2;

  // CLOCK GATES
  sgm_clock_gate u_gate_transfer (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  sgm_clock_gate u_gate_minimum (
    .clk         (clk),
    .enable      (minimum_load),
    .test_enable (scan_en),
    .gated_clk   (minimum_clk)
  );

  // DELAY LINES
  always_ff @(posedge transfer_clk) begin
    upper_right_delay1 <= path_cost[UPPER_RIGHT];
    upper_right_delay2 <= upper_right_delay1[63:56];
    vertical_delay[1] <= path_cost[VERTICAL];
    for (int delay = 2; delay <= 5; delay++) begin
      vertical_delay[delay] <= vertical_delay[delay-1];
    end
    vertical_delay6 <= vertical_delay[5][63:56];
    upper_left_delay[1] <= path_cost[UPPER_LEFT];
    for (int delay = 2; delay <= 9; delay++) begin
      upper_left_delay[delay] <= upper_left_delay[delay-1];
    end
    upper_left_delay10 <= upper_left_delay[9][63:56];
  end

  // The upper lane's M register changes once a pixel, so a load-enabled copy
  // equals a delay of four advances and two copies a delay of eight.
  always_ff @(posedge minimum_clk) begin
    vertical_minimum_delay <= path_minimum[VERTICAL];
    upper_left_minimum_delay1 <= path_minimum[UPPER_LEFT];
    upper_left_minimum_delay2 <= upper_left_minimum_delay1;
  end

  // PREDECESSORS
  assign predecessor_next_low[UPPER_RIGHT] = path_cost[UPPER_RIGHT][7:0];
  assign predecessor_current[UPPER_RIGHT] = upper_right_delay1;
  assign predecessor_previous_high[UPPER_RIGHT] = upper_right_delay2;
  assign predecessor_minimum[UPPER_RIGHT] = path_minimum[UPPER_RIGHT];

  assign predecessor_next_low[VERTICAL] = vertical_delay[4][7:0];
  assign predecessor_current[VERTICAL] = vertical_delay[5];
  assign predecessor_previous_high[VERTICAL] = vertical_delay6;
  assign predecessor_minimum[VERTICAL] = vertical_minimum_delay;

  assign predecessor_next_low[UPPER_LEFT] = upper_left_delay[8][7:0];
  assign predecessor_current[UPPER_LEFT] = upper_left_delay[9];
  assign predecessor_previous_high[UPPER_LEFT] = upper_left_delay10;
  assign predecessor_minimum[UPPER_LEFT] = upper_left_minimum_delay2;

endmodule
