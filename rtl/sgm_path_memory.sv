// Four column banks of one path, with lane 0 read capture and the write-back queue.
module sgm_path_memory (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        queue_shift,

  // READ FOR LANE 0
  input  logic        read_enable,
  input  logic [7:0]  read_column,
  input  logic [1:0]  read_group,

  // WRITE-BACK FROM THE LAST LANE
  input  logic        writeback_valid,
  input  logic [7:0]  writeback_column,
  input  logic [1:0]  writeback_group,
  input  logic [63:0] writeback_data,

  output logic [7:0]  predecessor_next_low,
  output logic [63:0] predecessor_current,
  output logic [7:0]  predecessor_previous_high
);

  localparam int DEPTH = 9;

  logic        queue_clk;
  logic        select_clk;

  logic        queue_valid [1:DEPTH];
  logic [7:0]  queue_column [1:DEPTH];
  logic [1:0]  queue_group [1:DEPTH];
  logic [63:0] queue_data [1:DEPTH];

  logic [3:0]  read_pending;
  logic        read_pair_captured;
  logic        read_pair_selected;
  logic [3:0][63:0] read_data;
  logic [1:0][63:0] capture;                     // one word for each facing pair
  logic [63:0] select;
  logic [63:0] select_previous;
  logic [7:0]  select_previous_high;
  logic [7:0]  read_address;
  logic [7:0]  write_address;

  // CLOCK GATES
  sgm_clock_gate u_gate_queue (
    .clk         (clk),
    .enable      (queue_shift),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  sgm_clock_gate u_gate_select (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  // WRITE-BACK QUEUE
  always_ff @(posedge queue_clk) begin
    queue_column[1] <= writeback_column;
    queue_group[1] <= writeback_group;
    queue_data[1] <= writeback_data;
    for (int entry = 2; entry <= DEPTH; entry++) begin
      queue_column[entry] <= queue_column[entry-1];
      queue_group[entry] <= queue_group[entry-1];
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

  assign read_address = {read_column[7:2], read_group};
  assign write_address = {queue_column[DEPTH][7:2], queue_group[DEPTH]};

  // BANKS
  for (genvar bank = 0; bank < 4; bank++) begin : u_bank
    logic        read;
    logic        write_due;
    logic        write;

    assign read = advance & read_enable & (read_column[1:0] == bank);
    assign write_due = queue_valid[DEPTH] & (queue_column[DEPTH][1:0] == bank);
    assign write = queue_shift & write_due;

    // The address follows the due write even while the queue holds, because the
    // bank hold keeps a read away from a bank with a write due.
    sgm_sram_256x64 u_sram (
      .clk          (clk),
      .read_enable  (read),
      .write_enable (write),
      .address      (write_due ? write_address : read_address),
      .write_data   (queue_data[DEPTH]),
      .read_data    (read_data[bank])
    );
  end

  // PAIR CAPTURE
  // Banks 2p and 2p+1 face each other across one channel. The capture takes
  // whichever of the two was read, so only one word leaves the channel.
  for (genvar pair = 0; pair < 2; pair++) begin : u_pair
    logic        capture_clk;
    logic [63:0] word;

    sgm_clock_gate u_gate_capture (
      .clk         (clk),
      .enable      (advance & (read_pending[2*pair] | read_pending[2*pair+1])),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      if (read_pending[2*pair+1]) begin
        word <= read_data[2*pair+1];
      end else begin
        word <= read_data[2*pair];
      end
    end

    assign capture[pair] = word;
  end

  // BANK SELECT
  always_ff @(posedge select_clk or negedge reset_n) begin
    if (!reset_n) begin
      read_pending <= 4'd0;
      read_pair_captured <= 1'b0;
      read_pair_selected <= 1'b0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        read_pending[bank] <= read_enable & (read_column[1:0] == 2'(bank));
      end
      read_pair_captured <= read_column[1];
      read_pair_selected <= read_pair_captured;
    end
  end

  always_ff @(posedge select_clk) begin
    select <= capture[read_pair_selected];
    select_previous <= select;
    select_previous_high <= select_previous[63:56];
  end

  assign predecessor_next_low = select[7:0];
  assign predecessor_current = select_previous;
  assign predecessor_previous_high = select_previous_high;

endmodule
