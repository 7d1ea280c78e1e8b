// Register port on reg_clk with its handshakes to the core clock.
module sgm_register_port (
  // REGISTER CLOCK DOMAIN
  input  logic        reg_clk,
  input  logic        reg_reset_n,
  input  logic        reg_core_reset_n,  // core reset, released on reg_clk
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [2:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,         // bits above the widest register are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CORE CLOCK DOMAIN
  input  logic        clk,
  input  logic        core_reset_n,
  output logic        commit,
  output logic [7:0]  commit_penalty_small,
  output logic [7:0]  commit_penalty_large,
  output logic [8:0]  commit_width,
  output logic [10:0] commit_rows,
  output logic        stall_clear,
  input  logic [31:0] stall_count
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_COMMIT = 2'd1;
  localparam logic [1:0] STATE_STALL = 2'd2;
  localparam logic [1:0] STATE_DONE = 2'd3;

  localparam logic [2:0] ADDRESS_PENALTY_SMALL = 3'd0;
  localparam logic [2:0] ADDRESS_PENALTY_LARGE = 3'd1;
  localparam logic [2:0] ADDRESS_WIDTH = 3'd2;
  localparam logic [2:0] ADDRESS_ROWS = 3'd3;
  localparam logic [2:0] ADDRESS_STALLS = 3'd4;

  logic [1:0]  state;
  logic [7:0]  penalty_small;
  logic [7:0]  penalty_large;
  logic [8:0]  strip_width;
  logic [10:0] row_count;
  logic [7:0]  penalty_large_written;
  logic [8:0]  strip_width_written;
  logic [10:0] row_count_written;
  logic [31:0] read_value;

  logic        commit_request;
  logic [35:0] commit_data;
  logic        commit_acknowledge_seen;
  logic        stall_request;
  logic        stall_clear_held;
  logic        stall_acknowledge_seen;

  logic        commit_request_core;
  logic        commit_acknowledge;
  logic        stall_request_core;
  logic        stall_acknowledge;
  logic        stall_take;
  logic [31:0] stall_snapshot;

  // WRITE RANGES
  assign penalty_large_written = reg_wdata[7:0] > 8'd224 ? 8'd224 : reg_wdata[7:0];

  always_comb begin
    strip_width_written = reg_wdata[8:0];
    if (reg_wdata[8:0] < 9'd16) begin
      strip_width_written = 9'd16;
    end else if (reg_wdata[8:0] > 9'd256) begin
      strip_width_written = 9'd256;
    end
  end

  always_comb begin
    row_count_written = reg_wdata[10:0];
    if (reg_wdata[10:0] == 11'd0) begin
      row_count_written = 11'd1;
    end else if (reg_wdata[10:0] > 11'd1024) begin
      row_count_written = 11'd1024;
    end
  end

  always_comb begin
    case (reg_addr)
      ADDRESS_PENALTY_SMALL: read_value = {24'd0, penalty_small};
      ADDRESS_PENALTY_LARGE: read_value = {24'd0, penalty_large};
      ADDRESS_WIDTH:         read_value = {23'd0, strip_width};
      ADDRESS_ROWS:          read_value = {21'd0, row_count};
      default:               read_value = 32'd0;
    endcase
  end

  // REQUEST AND ACKNOWLEDGE
  // Commits and stall-count accesses start only while their crossing is idle,
  // so that a handshake left open by a reset of either side ends first.
  // A core reset asserts the reg_clk view at once and holds the request low,
  // because an acknowledge still in its synchronizer may come from before the
  // reset. The request is raised again once the core is out of reset.
  always_ff @(posedge reg_clk or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      state <= STATE_IDLE;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
      penalty_small <= 8'd8;
      penalty_large <= 8'd96;
      strip_width <= 9'd256;
      row_count <= 11'd64;
      commit_request <= 1'b0;
      stall_request <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (reg_req) begin
            if (reg_addr == ADDRESS_STALLS) begin
              state <= STATE_STALL;
            end else if (reg_addr == ADDRESS_ROWS && reg_write) begin
              row_count <= row_count_written;
              state <= STATE_COMMIT;
            end else begin
              if (reg_write && reg_addr == ADDRESS_PENALTY_SMALL) begin
                penalty_small <= reg_wdata[7:0];
              end
              if (reg_write && reg_addr == ADDRESS_PENALTY_LARGE) begin
                penalty_large <= penalty_large_written;
              end
              if (reg_write && reg_addr == ADDRESS_WIDTH) begin
                strip_width <= strip_width_written;
              end
              reg_rdata <= reg_write ? 32'd0 : read_value;
              reg_ack <= 1'b1;
              state <= STATE_DONE;
            end
          end
        end
        STATE_COMMIT: begin
          if (!reg_core_reset_n) begin
            commit_request <= 1'b0;
          end else if (!commit_request && !commit_acknowledge_seen) begin
            commit_request <= 1'b1;
          end else if (commit_request && commit_acknowledge_seen) begin
            commit_request <= 1'b0;
            reg_ack <= 1'b1;
            state <= STATE_DONE;
          end
        end
        STATE_STALL: begin
          if (!reg_core_reset_n) begin
            stall_request <= 1'b0;
          end else if (!stall_request && !stall_acknowledge_seen) begin
            stall_request <= 1'b1;
          end else if (stall_request && stall_acknowledge_seen) begin
            stall_request <= 1'b0;
            reg_rdata <= stall_clear_held ? 32'd0 : stall_snapshot;
            reg_ack <= 1'b1;
            state <= STATE_DONE;
          end
        end
        default: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // The committed set has no reset and loads only while both sides of the
  // crossing are idle. A port reset during a transfer therefore leaves the core
  // either the whole previous set or the whole new one.
  always_ff @(posedge reg_clk) begin
    if (state == STATE_COMMIT && !commit_request && !commit_acknowledge_seen) begin
      commit_data <= {penalty_small, penalty_large, strip_width, row_count};
    end
  end

  // The clear flag is held data like the set. It has no reset and loads only
  // while both sides are idle, because the core reads it in the cycle that
  // takes the request and a port reset would otherwise drop it at any time.
  always_ff @(posedge reg_clk) begin
    if (state == STATE_STALL && !stall_request && !stall_acknowledge_seen) begin
      stall_clear_held <= reg_write;
    end
  end

  // The acknowledge synchronizers reset to busy, so that after a port reset
  // no request starts before the core side has been seen idle.
  sgm_synchronizer #(.RESET_VALUE(1'b1)) u_commit_acknowledge_sync (
    .clk      (reg_clk),
    .reset_n  (reg_reset_n),
    .data_in  (commit_acknowledge),
    .data_out (commit_acknowledge_seen)
  );

  sgm_synchronizer #(.RESET_VALUE(1'b1)) u_stall_acknowledge_sync (
    .clk      (reg_clk),
    .reset_n  (reg_reset_n),
    .data_in  (stall_acknowledge),
    .data_out (stall_acknowledge_seen)
  );

  // CORE SIDE
  sgm_synchronizer u_commit_request_sync (
    .clk      (clk),
    .reset_n  (core_reset_n),
    .data_in  (commit_request),
    .data_out (commit_request_core)
  );

  sgm_synchronizer u_stall_request_sync (
    .clk      (clk),
    .reset_n  (core_reset_n),
    .data_in  (stall_request),
    .data_out (stall_request_core)
  );

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      commit_acknowledge <= 1'b0;
      stall_acknowledge <= 1'b0;
    end else begin
      commit_acknowledge <= commit_request_core;
      stall_acknowledge <= stall_request_core;
    end
  end

  // The snapshot has no reset. A core reset in the cycle in which the register
  // port reads it would otherwise clear its bits at different times and the
  // port could return a torn count.
  always_ff @(posedge clk) begin
    if (stall_take) begin
      stall_snapshot <= stall_count;
    end
  end

  assign commit = commit_request_core & ~commit_acknowledge;
  assign {commit_penalty_small, commit_penalty_large, commit_width, commit_rows} = commit_data;

  assign stall_take = stall_request_core & ~stall_acknowledge;
  assign stall_clear = stall_take & stall_clear_held;

endmodule
