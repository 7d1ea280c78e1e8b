// Path minima of the last lane, stored per column and returned to lane 0.
module sgm_minima_memory (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        queue_shift,
  input  logic [1:0]  group_stage3,

  // READ FOR LANE 0
  input  logic        read_enable,
  input  logic [7:0]  read_column,

  // WRITE-BACK FROM THE LAST LANE, INDEXED VERTICAL, UPPER LEFT, UPPER RIGHT
  input  logic        writeback_valid,
  input  logic [7:0]  writeback_column,
  input  logic [2:0][7:0] writeback_minimum,

  output logic [2:0][7:0] predecessor_minimum
);

  localparam int DEPTH = 8;
  localparam int VERTICAL = 0;
  localparam int UPPER_LEFT = 1;
  localparam int UPPER_RIGHT = 2;

  logic        queue_clk;
  logic        pending_clk;
  logic        capture_clk;
  logic        minimum_clk;
  logic        minimum_load;

  logic        queue_valid [1:DEPTH];
  logic [7:0]  queue_column [1:DEPTH];
  logic [23:0] queue_data [1:DEPTH];

  logic        read;
  logic        write;
  logic        read_pending;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] read_data;                // bits 31:24 hold no path
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0] capture;
  logic [23:0] column_minima;
  logic [7:0]  vertical_previous;
  logic [7:0]  upper_left_previous;
  logic [7:0]  upper_left_previous2;

  // CLOCK GATES
  assign minimum_load = advance & (group_stage3 == 2'd0);

  sgm_clock_gate u_gate_queue (
    .clk         (clk),
    .enable      (queue_shift),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  sgm_clock_gate u_gate_pending (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  sgm_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (advance & read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  sgm_clock_gate u_gate_minimum (
    .clk         (clk),
    .enable      (minimum_load),
    .test_enable (scan_en),
    .gated_clk   (minimum_clk)
  );

  // WRITE-BACK QUEUE
  always_ff @(posedge queue_clk) begin
    queue_column[1] <= writeback_column;
    queue_data[1] <= writeback_minimum;
    for (int entry = 2; entry <= DEPTH; entry++) begin
      queue_column[entry] <= queue_column[entry-1];
      queue_data[entry] <= queue_data[entry-1];
    end
  end

  always_ff @(posedge queue_clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int entry = 1; entry <= DEPTH; entry++) begin
        queue_valid[entry] <= 1'b0;
      end
    end else begin
      queue_valid[1] <= writeback_valid;
      for (int entry = 2; entry <= DEPTH; entry++) begin
        queue_valid[entry] <= queue_valid[entry-1];
      end
    end
  end

  // MACRO
  assign read = advance & read_enable;
  assign write = queue_shift & queue_valid[DEPTH];

  sgm_sram_256x32 u_sram (
    .clk          (clk),
    .read_enable  (read),
    .write_enable (write),
    .address      (queue_valid[DEPTH] ? queue_column[DEPTH] : read_column),
    .write_data   ({8'd0, queue_data[DEPTH]}),
    .read_data    (read_data)
  );

  // READ CAPTURE
  always_ff @(posedge pending_clk or negedge reset_n) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  always_ff @(posedge capture_clk) begin
    capture <= read_data[23:0];
  end

  // LANE 0 MINIMA
  // The word of column x+1 serves the upper-right path now, the vertical path
  // one pixel later and the upper-left path two pixels later.
  always_ff @(posedge minimum_clk) begin
    column_minima <= capture;
    vertical_previous <= column_minima[8*VERTICAL +: 8];
    upper_left_previous <= column_minima[8*UPPER_LEFT +: 8];
    upper_left_previous2 <= upper_left_previous;
  end

  assign predecessor_minimum[VERTICAL] = vertical_previous;
  assign predecessor_minimum[UPPER_LEFT] = upper_left_previous2;
  assign predecessor_minimum[UPPER_RIGHT] = column_minima[8*UPPER_RIGHT +: 8];

endmodule
