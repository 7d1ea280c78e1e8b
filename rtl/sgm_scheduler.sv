// Wavefront scheduler with the hold decision, credits, strip sets and write-back tags.
module sgm_scheduler #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset_n,

  // COST PORT
  input  logic                   cost_valid,
  output logic                   cost_ready,
  output logic                   input_load,

  // SUM PORT
  input  logic                   credit_return,
  output logic                   sum_valid,

  // CONFIGURATION AND STALL COUNT
  input  logic                   commit,
  input  logic [7:0]             commit_penalty_small,
  input  logic [7:0]             commit_penalty_large,
  input  logic [8:0]             commit_width,
  input  logic [10:0]            commit_rows,
  input  logic                   stall_clear,
  output logic [31:0]            stall_count,

  // DECISION COPIES
  output logic [LANES-1:0]       lane_advance,
  output logic [LANES-1:0]       lane_output_load,
  output logic [3:0]             memory_advance,     // vertical, upper left, upper right, minima
  output logic [3:0]             memory_queue_shift,

  // STAGE 1 TAGS
  output logic [LANES-1:0]       slot_valid,
  output logic [LANES-1:0]       column_zero,
  output logic [LANES-1:0]       column_last,
  output logic                   first_row,
  output logic [1:0]             group,
  output logic [7:0]             penalty_small,
  output logic [7:0]             penalty_large,
  output logic [1:0]             group_stage3,

  // READS FOR LANE 0, INDEXED VERTICAL, UPPER LEFT, UPPER RIGHT
  output logic [2:0]             path_read_enable,
  output logic [2:0][7:0]        path_read_column,
  output logic [2:0][1:0]        path_read_group,
  output logic [2:0][7:0]        path_read_column_next,
  output logic [2:0][1:0]        path_read_group_next,
  output logic                   minima_read_enable,
  output logic [7:0]             minima_read_column,

  // WRITE-BACK SOURCE
  output logic                   writeback_valid,
  output logic                   minima_writeback_valid,
  output logic [7:0]             writeback_column,
  output logic [1:0]             writeback_group
);

  localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1;
  localparam int COPIES = LANES + 5;
  localparam int OWN_COPY = 0;
  localparam int FIRST_LANE_COPY = 1;
  localparam int FIRST_MEMORY_COPY = LANES + 1;

  localparam int COUNTERS = LANES + 4;
  localparam int VERTICAL_READ = LANES;
  localparam int UPPER_LEFT_READ = LANES + 1;
  localparam int UPPER_RIGHT_READ = LANES + 2;
  localparam int MINIMA_READ = LANES + 3;
  localparam int LAST_LANE = LANES - 1;

  localparam int PATH_DEPTH = 9;
  localparam int MINIMA_DEPTH = 8;
  localparam int FLUSH_ADVANCES = 5;
  localparam logic [4:0] CREDITS = 5'd16;

  // Each counter follows one band position, this many beats ahead of lane 0
  function automatic int counter_lead(input int index);
    int lead;
    lead = -8 * index;
    if (index == VERTICAL_READ) lead = 3;
    if (index == UPPER_LEFT_READ) lead = -1;
    if (index == UPPER_RIGHT_READ) lead = 7;
    if (index == MINIMA_READ) lead = 4;
    return lead;
  endfunction

  // Lane-0 position at which a counter with a negative lead starts
  function automatic logic [7:0] lead_position(input int lead);
    return 8'(lead < 0 ? -lead - 1 : lead);
  endfunction

  // DECISION STATE
  logic [COPIES-1:0] ready_copy;
  logic [COPIES-1:0] input_valid_copy;
  logic [COPIES-1:0] flushing_copy;
  logic [COPIES-1:0] bank_hold_copy;
  logic [COPIES-1:0] advance_copy;

  logic        advance;
  logic        input_valid;
  logic        bank_hold;
  logic        step;
  logic [2:0]  flush_remaining;
  logic [2:0]  flush_remaining_next;

  // STRIP SETS
  logic [7:0]  current_penalty_small;
  logic [7:0]  current_penalty_large;
  logic [7:0]  last_column;
  logic [7:0]  last_band;
  logic [LANE_BITS-1:0] last_band_lane;
  logic        waiting;
  logic [7:0]  waiting_penalty_small;
  logic [7:0]  waiting_penalty_large;
  logic [7:0]  waiting_last_column;
  logic [7:0]  waiting_last_band;
  logic [LANE_BITS-1:0] waiting_last_band_lane;
  logic [10:0] commit_last_row;
  logic [7:0]  commit_last_band;
  logic [LANE_BITS-1:0] commit_last_band_lane;
  logic        strip_start;

  // POSITION COUNTERS
  logic [COUNTERS-1:0]      counter_started;
  logic [COUNTERS-1:0][8:0] counter_band;
  logic [COUNTERS-1:0][7:0] counter_column;
  logic [COUNTERS-1:0][1:0] counter_group;
  logic [COUNTERS-1:0][8:0] stepped_band;
  logic [COUNTERS-1:0][7:0] stepped_column;
  logic [COUNTERS-1:0][1:0] stepped_group;
  logic [COUNTERS-1:0]      counter_starting;
  logic [COUNTERS-1:0]      initial_started;
  logic [COUNTERS-1:0][7:0] initial_column;
  logic [COUNTERS-1:0][1:0] initial_group;
  logic        strip_end;
  logic        at_strip_start;

  // STAGE TAGS
  logic [6:2]  beat_valid;
  logic [4:2]  last_lane_valid;
  logic [7:0]  last_lane_column [2:5];
  logic [1:0]  group_stage [2:5];

  // WRITE-BACK TAGS
  logic        path_due_valid [1:PATH_DEPTH];
  logic [1:0]  path_due_bank [1:PATH_DEPTH];
  logic        minima_due_valid [1:MINIMA_DEPTH];
  logic        queue_occupied;

  // READ PREDICTION
  logic [3:0]  read_now;
  logic [3:0]  read_stepped;
  logic [3:0]  read_next;
  logic [3:0][1:0] bank_now;
  logic [3:0][1:0] bank_stepped;
  logic [3:0][1:0] bank_next;
  logic        clash_after_advance;
  logic        hold_after_advance;
  logic        hold_after_wait;
  logic        credit_after_advance;
  logic        credit_after_wait;
  logic        ready_next;
  logic        bank_hold_next;

  // CREDITS AND STALLS
  logic [4:0]  credit_count;
  logic [5:0]  credit_sum;
  logic [4:0]  credit_capped;
  logic        issue;
  logic        stall;

  // HOLD DECISION
  // Every consumer group gets its own copy of the decision flops, so that the
  // decision is one gate from registers wherever it is used.
  // Each copy is a flop of its own, which synthesis keeps apart.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_decision
    logic ready;
    logic input_valid;
    logic flushing;
    logic bank_hold;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        ready <= 1'b0;
        input_valid <= 1'b0;
        flushing <= 1'b0;
        bank_hold <= 1'b0;
      end else begin
        ready <= ready_next;
        input_valid <= input_load | (input_valid_copy[OWN_COPY] & !advance);
        flushing <= flush_remaining_next != 3'd0;
        bank_hold <= bank_hold_next;
      end
    end

    assign ready_copy[copy] = ready;
    assign input_valid_copy[copy] = input_valid;
    assign flushing_copy[copy] = flushing;
    assign bank_hold_copy[copy] = bank_hold;
    assign advance_copy[copy] = (input_valid | flushing) & ready;
  end

  // The output register loads only with a beat, so sum_data holds across flush bubbles.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_copy
    assign lane_advance[lane] = advance_copy[FIRST_LANE_COPY + lane];
    assign lane_output_load[lane] = advance_copy[FIRST_LANE_COPY + lane] & beat_valid[6];
  end

  for (genvar memory = 0; memory < 4; memory++) begin : g_memory_copy
    assign memory_advance[memory] = advance_copy[FIRST_MEMORY_COPY + memory];
    assign memory_queue_shift[memory] = advance_copy[FIRST_MEMORY_COPY + memory]
                                      | bank_hold_copy[FIRST_MEMORY_COPY + memory];
  end

  assign advance = advance_copy[OWN_COPY];
  assign input_valid = input_valid_copy[OWN_COPY];
  assign bank_hold = bank_hold_copy[OWN_COPY];
  assign step = advance & input_valid;
  assign input_load = cost_valid & cost_ready;

  // STRIP SETS
  assign commit_last_row = commit_rows - 11'd1;
  assign commit_last_band = 8'(commit_last_row / 11'(LANES));
  assign commit_last_band_lane = LANE_BITS'(commit_last_row % 11'(LANES));
  assign strip_start = input_load & (input_valid ? strip_end : at_strip_start);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      waiting <= 1'b0;
      waiting_penalty_small <= 8'd8;
      waiting_penalty_large <= 8'd96;
      waiting_last_column <= 8'd255;
      waiting_last_band <= 8'd15;
      waiting_last_band_lane <= LANE_BITS'(63 % LANES);
      current_penalty_small <= 8'd8;
      current_penalty_large <= 8'd96;
      last_column <= 8'd255;
      last_band <= 8'd15;
      last_band_lane <= LANE_BITS'(63 % LANES);
    end else begin
      if (commit) begin
        waiting <= 1'b1;
        waiting_penalty_small <= commit_penalty_small;
        waiting_penalty_large <= commit_penalty_large;
        waiting_last_column <= 8'(commit_width - 9'd1);
        waiting_last_band <= commit_last_band;
        waiting_last_band_lane <= commit_last_band_lane;
      end else if (strip_start) begin
        waiting <= 1'b0;
      end
      if (strip_start && waiting) begin
        current_penalty_small <= waiting_penalty_small;
        current_penalty_large <= waiting_penalty_large;
        last_column <= waiting_last_column;
        last_band <= waiting_last_band;
        last_band_lane <= waiting_last_band_lane;
      end
    end
  end

  assign penalty_small = current_penalty_small;
  assign penalty_large = current_penalty_large;

  // POSITION COUNTERS
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter_start
    localparam int LEAD = counter_lead(index);
    localparam logic [7:0] START = lead_position(LEAD);

    assign initial_started[index] = LEAD >= 0;
    assign initial_column[index] = LEAD >= 0 ? {2'd0, START[7:2]} : 8'd0;
    assign initial_group[index] = LEAD >= 0 ? START[1:0] : 2'd0;
    assign counter_starting[index] = counter_band[0] == 9'd0
                                   && counter_column[0] == {2'd0, START[7:2]}
                                   && counter_group[0] == START[1:0];
  end

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      stepped_group[index] = counter_group[index] + 2'd1;
      stepped_column[index] = counter_column[index];
      stepped_band[index] = counter_band[index];
      if (counter_group[index] == 2'd3) begin
        if (counter_column[index] == last_column) begin
          stepped_column[index] = 8'd0;
          stepped_band[index] = counter_band[index] + 9'd1;
        end else begin
          stepped_column[index] = counter_column[index] + 8'd1;
        end
      end
    end
  end

  assign strip_end = counter_started[LAST_LANE]
                   && counter_band[LAST_LANE] == {1'b0, last_band}
                   && counter_column[LAST_LANE] == last_column
                   && counter_group[LAST_LANE] == 2'd3;
  assign at_strip_start = !counter_started[UPPER_LEFT_READ]
                        && counter_band[0] == 9'd0
                        && counter_column[0] == 8'd0
                        && counter_group[0] == 2'd0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      counter_started <= initial_started;
      counter_band <= '0;
      counter_column <= initial_column;
      counter_group <= initial_group;
    end else if (step) begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (strip_end) begin
          counter_started[index] <= initial_started[index];
          counter_band[index] <= 9'd0;
          counter_column[index] <= initial_column[index];
          counter_group[index] <= initial_group[index];
        end else if (counter_started[index]) begin
          counter_band[index] <= stepped_band[index];
          counter_column[index] <= stepped_column[index];
          counter_group[index] <= stepped_group[index];
        end else if (counter_starting[index]) begin
          counter_started[index] <= 1'b1;
        end
      end
    end
  end

  // STAGE 1 TAGS
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic in_strip;
      in_strip = counter_band[lane] < {1'b0, last_band}
               || (counter_band[lane] == {1'b0, last_band} && LANE_BITS'(lane) <= last_band_lane);
      slot_valid[lane] = input_valid & counter_started[lane] & in_strip;
      column_zero[lane] = counter_column[lane] == 8'd0;
      column_last[lane] = counter_column[lane] == last_column;
    end
  end

  assign first_row = counter_band[0] == 9'd0;
  assign group = counter_group[0];

  // READS
  // A read is made where lane 0 will use the word: bands 1 onwards, and not
  // the column that only the restarted edge pixel of a diagonal would use.
  function automatic logic read_wanted(
    input int         index,
    input logic       started,
    input logic [8:0] band,
    input logic [7:0] column,
    input logic [1:0] group_value,
    input logic [7:0] band_limit,
    input logic [7:0] column_limit
  );
    logic wanted;
    wanted = started && band != 9'd0 && band <= {1'b0, band_limit};
    if (index == UPPER_LEFT_READ) wanted = wanted && column != column_limit;
    if (index == UPPER_RIGHT_READ) wanted = wanted && column != 8'd0;
    if (index == MINIMA_READ) wanted = wanted && group_value == 2'd0;
    return wanted;
  endfunction

  always_comb begin
    for (int read = 0; read < 4; read++) begin
      int index;
      index = VERTICAL_READ + read;
      read_now[read] = read_wanted(index, counter_started[index], counter_band[index],
                                   counter_column[index], counter_group[index],
                                   last_band, last_column);
      read_stepped[read] = !strip_end
                         && read_wanted(index, counter_started[index], stepped_band[index],
                                        stepped_column[index], stepped_group[index],
                                        last_band, last_column);
      bank_now[read] = 2'(counter_column[index]);
      bank_stepped[read] = 2'(stepped_column[index]);
    end
  end

  for (genvar path = 0; path < 3; path++) begin : g_path_read
    localparam int INDEX = VERTICAL_READ + path;

    assign path_read_enable[path] = read_now[path];
    assign path_read_column[path] = counter_column[INDEX];
    assign path_read_group[path] = counter_group[INDEX];

    // Position after this edge, for the address registers beside the macros
    always_comb begin
      path_read_column_next[path] = counter_column[INDEX];
      path_read_group_next[path] = counter_group[INDEX];
      if (step && strip_end) begin
        path_read_column_next[path] = initial_column[INDEX];
        path_read_group_next[path] = initial_group[INDEX];
      end else if (step && counter_started[INDEX]) begin
        path_read_column_next[path] = stepped_column[INDEX];
        path_read_group_next[path] = stepped_group[INDEX];
      end
    end
  end

  assign minima_read_enable = read_now[3];
  assign minima_read_column = counter_column[MINIMA_READ];

  // STAGE TAGS
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beat_valid <= '0;
      last_lane_valid <= '0;
      for (int stage = 2; stage <= 5; stage++) begin
        last_lane_column[stage] <= 8'd0;
        group_stage[stage] <= 2'd0;
      end
    end else if (advance) begin
      beat_valid[2] <= input_valid;
      beat_valid[6:3] <= beat_valid[5:2];
      last_lane_valid[2] <= slot_valid[LAST_LANE];
      last_lane_valid[4:3] <= last_lane_valid[3:2];
      last_lane_column[2] <= counter_column[LAST_LANE];
      group_stage[2] <= counter_group[0];
      for (int stage = 3; stage <= 5; stage++) begin
        last_lane_column[stage] <= last_lane_column[stage-1];
        group_stage[stage] <= group_stage[stage-1];
      end
    end
  end

  assign group_stage3 = group_stage[3];

  // WRITE-BACK TAGS
  // writeback_valid marks a last-lane L register that no queue shift has taken
  // yet. A shift during a bank hold takes it without loading a new one.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      writeback_valid <= 1'b0;
    end else if (advance) begin
      writeback_valid <= last_lane_valid[4];
    end else if (bank_hold) begin
      writeback_valid <= 1'b0;
    end
  end

  assign writeback_column = last_lane_column[5];
  assign writeback_group = group_stage[5];
  assign minima_writeback_valid = writeback_valid & (group_stage[5] == 2'd3);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int entry = 1; entry <= PATH_DEPTH; entry++) begin
        path_due_valid[entry] <= 1'b0;
        path_due_bank[entry] <= 2'd0;
      end
      for (int entry = 1; entry <= MINIMA_DEPTH; entry++) begin
        minima_due_valid[entry] <= 1'b0;
      end
    end else if (advance || bank_hold) begin
      path_due_valid[1] <= writeback_valid;
      path_due_bank[1] <= writeback_column[1:0];
      for (int entry = 2; entry <= PATH_DEPTH; entry++) begin
        path_due_valid[entry] <= path_due_valid[entry-1];
        path_due_bank[entry] <= path_due_bank[entry-1];
      end
      minima_due_valid[1] <= minima_writeback_valid;
      for (int entry = 2; entry <= MINIMA_DEPTH; entry++) begin
        minima_due_valid[entry] <= minima_due_valid[entry-1];
      end
    end
  end

  // BANK HOLD PREDICTION
  // After an advance, the reads of the next beat meet the writes now one shift
  // short of due. After a hold cycle the hold goes on while entries remain.
  always_comb begin
    queue_occupied = writeback_valid;
    for (int entry = 1; entry < PATH_DEPTH; entry++) begin
      queue_occupied = queue_occupied | path_due_valid[entry];
    end
  end

  assign read_next = input_valid ? read_stepped : read_now;
  assign bank_next = input_valid ? bank_stepped : bank_now;

  always_comb begin
    clash_after_advance = read_next[3] & minima_due_valid[MINIMA_DEPTH-1];
    for (int path = 0; path < 3; path++) begin
      clash_after_advance = clash_after_advance
                          | (read_next[path] & path_due_valid[PATH_DEPTH-1]
                             & (bank_next[path] == path_due_bank[PATH_DEPTH-1]));
    end
  end

  assign hold_after_advance = clash_after_advance;
  assign hold_after_wait = bank_hold & queue_occupied;

  // CREDIT PREDICTION
  assign issue = advance & beat_valid[6];
  assign credit_after_advance = credit_return | (beat_valid[6] ? credit_count >= 5'd2 : credit_count != 5'd0);
  assign credit_after_wait = credit_return | (credit_count != 5'd0);

  assign ready_next = advance ? credit_after_advance & !hold_after_advance
                              : credit_after_wait & !hold_after_wait;
  assign bank_hold_next = advance ? hold_after_advance : hold_after_wait;

  // FLUSH
  always_comb begin
    flush_remaining_next = flush_remaining;
    if (advance && flush_remaining != 3'd0) begin
      flush_remaining_next = flush_remaining - 3'd1;
    end
    if (step && strip_end) begin
      flush_remaining_next = 3'(FLUSH_ADVANCES);
    end
    // A beat of the next strip ends the flush, because an empty advance between
    // two beats of one strip would break the lane-to-lane delays.
    if (input_load) begin
      flush_remaining_next = 3'd0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      flush_remaining <= 3'd0;
    end else begin
      flush_remaining <= flush_remaining_next;
    end
  end

  // READY PORT
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cost_ready <= 1'b0;
    end else begin
      cost_ready <= ready_next;
    end
  end

  // CREDITS
  // The cap comes before the issued beat is taken off, so that a return the
  // selector does not owe can never cancel the credit of a beat.
  assign credit_sum = {1'b0, credit_count} + {5'd0, credit_return};
  assign credit_capped = credit_sum > {1'b0, CREDITS} ? CREDITS : credit_sum[4:0];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      credit_count <= CREDITS;
      sum_valid <= 1'b0;
    end else begin
      credit_count <= credit_capped - {4'd0, issue};
      sum_valid <= issue;
    end
  end

  // STALL COUNT
  assign stall = !advance && (input_valid || beat_valid != '0);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stall_count <= 32'd0;
    end else if (stall_clear) begin
      stall_count <= 32'd0;
    end else if (stall && stall_count != 32'hffff_ffff) begin
      stall_count <= stall_count + 32'd1;
    end
  end

endmodule
