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
  input  logic [7:0]  read_column_next,
  input  logic [1:0]  read_group_next,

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

  logic        queue_valid [1:DEPTH-1];
  logic [7:0]  queue_column [1:DEPTH-1];
  logic [1:0]  queue_group [1:DEPTH-1];
  logic [63:0] queue_data [1:DEPTH-1];

  logic [3:0]  read_pending;
  logic        read_pair_captured;
  logic        read_pair_selected;
  logic [3:0][63:0] read_data;
  logic [1:0][63:0] capture;                     // one word for each facing pair
  logic [63:0] select;
  logic [63:0] select_previous;
  logic [7:0]  select_previous_high;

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
    for (int entry = 2; entry < DEPTH; entry++) begin
      queue_column[entry] <= queue_column[entry-1];
      queue_group[entry] <= queue_group[entry-1];
      queue_data[entry] <= queue_data[entry-1];
    end
  end

  always_ff @(posedge queue_clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int entry = 1; entry < DEPTH; entry++) begin
        queue_valid[entry] <= 1'b0;
      end
    end else begin
      queue_valid[1] <= writeback_valid;
      for (int entry = 2; entry < DEPTH; entry++) begin
        queue_valid[entry] <= queue_valid[entry-1];
      end
    end
  end

  // FACING PAIRS
  // Banks 2p and 2p+1 face each other across one channel. Each pair keeps its
  // own copy of the last queue entry and of the read address, placed in the
  // channel, so that the macro inputs and their hold padding stay inside it.
  // A copy loads only for its own pair, which also keeps synthesis from
  // merging the two.
  for (genvar pair = 0; pair < 2; pair++) begin : u_pair
    logic        capture_clk;
    logic [63:0] word;
    logic        due_valid;
    logic        due_bank;                     // bank within the pair
    logic [5:0]  due_column;
    logic [1:0]  due_group;
    logic [63:0] due_data;
    logic [5:0]  read_column_staged;
    logic [1:0]  read_group_staged;
    logic [7:0]  write_address;
    logic [7:0]  read_address;
    logic        entering;

    assign entering = queue_valid[DEPTH-1] & (queue_column[DEPTH-1][1] == 1'(pair));

    always_ff @(posedge queue_clk or negedge reset_n) begin
      if (!reset_n) begin
        due_valid <= 1'b0;
      end else begin
        due_valid <= entering;
      end
    end

    always_ff @(posedge queue_clk) begin
      if (entering) begin
        due_bank <= queue_column[DEPTH-1][0];
        due_column <= queue_column[DEPTH-1][7:2];
        due_group <= queue_group[DEPTH-1];
        due_data <= queue_data[DEPTH-1];
      end
    end

    always_ff @(posedge clk) begin
      if (read_column_next[1] == 1'(pair)) begin
        read_column_staged <= read_column_next[7:2];
        read_group_staged <= read_group_next;
      end
    end

    assign write_address = {due_column, due_group};
    assign read_address = {read_column_staged, read_group_staged};

    // BANKS
    for (genvar side = 0; side < 2; side++) begin : u_bank
      localparam int BANK = 2 * pair + side;

      logic read;
      logic write_due;
      logic write;

      assign read = advance & read_enable & (read_column[1:0] == 2'(BANK));
      assign write_due = due_valid & (due_bank == 1'(side));
      assign write = queue_shift & write_due;

      // The address follows the due write even while the queue holds, because
      // the bank hold keeps a read away from a bank with a write due.
      sgm_sram_256x64 u_sram (
        .clk          (clk),
        .read_enable  (read),
        .write_enable (write),
        .address      (write_due ? write_address : read_address),
        .write_data   (due_data),
        .read_data    (read_data[BANK])
      );
    end

    // READ CAPTURE
    // The capture takes whichever of the two banks was read, so only one word
    // leaves the channel.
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
