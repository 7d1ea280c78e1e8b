// Three-path sum of one lane, zero for slots that carry no pixel.
module sgm_path_sum (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        slot_valid,
  input  logic [63:0] vertical,
  input  logic [63:0] upper_left,
  input  logic [63:0] upper_right,
  output logic [79:0] sum
);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sum <= '0;
    end else begin
      for (int disparity = 0; disparity < 8; disparity++) begin
        if (slot_valid) begin
          sum[10*disparity +: 10] <= {2'd0, vertical[8*disparity +: 8]}
                                   + {2'd0, upper_left[8*disparity +: 8]}
                                   + {2'd0, upper_right[8*disparity +: 8]};
        end else begin
          sum[10*disparity +: 10] <= 10'd0;
        end
      end
    end
  end

endmodule
