`timescale 1ns/1ps

module sgm_engine_held_tb;

  localparam real CLK_PERIOD_NS = 7.5;
  localparam real REG_CLK_PERIOD_NS = 20.0;
  localparam int RESET_HOLD_CYCLES = 3;     // reg_clk
  localparam int ACK_TIMEOUT = 200;         // reg_clk cycles
  localparam int OFFSETS = 5;
  localparam int REPORT_LIMIT = 12;
  localparam real TIME_LIMIT_NS = 100000.0;

  // CLOCKS AND PORTS

  logic clk;
  logic rst_n;
  logic cost_valid;
  logic [159:0] cost_data;
  logic cost_ready;
  logic sum_valid;
  logic [319:0] sum_data;
  logic [1:0] sum_credit;
  logic sum_pause;
  logic reg_clk;
  logic reg_rst_n;
  logic reg_req;
  logic reg_write;
  logic [2:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #3.1;
    forever #(REG_CLK_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  sgm_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cost_valid (cost_valid),
    .cost_data  (cost_data),
    .cost_ready (cost_ready),
    .sum_valid  (sum_valid),
    .sum_data   (sum_data),
    .sum_credit (sum_credit),
    .sum_pause  (sum_pause),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // FAULT REPORTS

  int held_faults;
  int timing_faults;
  int unknown_faults;
  int reports;

  initial begin
    held_faults = 0;
    timing_faults = 0;
    unknown_faults = 0;
    reports = 0;
  end

  task automatic report(input string message);
    reports++;
    if (reports <= REPORT_LIMIT)
      $display("HELD DATA FAIL: %s at %0.3f ns", message, $realtime);
  endtask

  // HELD CLEAR FLAG AND CLEAR TIMING
  // Both checks start once both power-up resets have been asserted, and hold
  // while the core is out of reset.

  bit armed;
  realtime clk_rise_time;
  int held_changes;
  int clear_changes;

  initial begin
    armed = 1'b0;
    clk_rise_time = 0;
    held_changes = 0;
    clear_changes = 0;
  end

  always @(posedge clk)
    clk_rise_time = $realtime;

  always @(dut.u_register_port.stall_clear_held)
    if (armed && dut.core_reset_n === 1'b1) begin
      held_changes++;
      if (dut.u_register_port.stall_request_core !== 1'b0) begin
        held_faults++;
        report($sformatf("stall_clear_held changed to %b while stall_request_core is high",
                         dut.u_register_port.stall_clear_held));
      end
    end

  always @(dut.u_register_port.stall_clear)
    if (armed && dut.core_reset_n === 1'b1) begin
      clear_changes++;
      if ($realtime != clk_rise_time) begin
        timing_faults++;
        report($sformatf("stall_clear changed to %b %0.3f ns after the last clk rise",
                         dut.u_register_port.stall_clear, $realtime - clk_rise_time));
      end
    end

  // UNKNOWN CROSSING CONTROLS

  int known_checks;

  initial
    known_checks = 0;

  always @(negedge clk)
    if (armed) begin
      known_checks++;
      if ($isunknown(dut.u_register_port.stall_clear)) begin
        unknown_faults++;
        report("stall_clear unknown after both resets");
      end
      if ($isunknown(dut.u_register_port.commit)) begin
        unknown_faults++;
        report("commit unknown after both resets");
      end
    end

  // COST SOURCE AND SELECTOR
  // A beat is offered in every cycle and credits return in about one cycle
  // in three, so the stall count keeps moving under the crossing.

  bit core_traffic;

  initial
    core_traffic = 1'b0;

  always @(negedge clk) begin
    cost_valid = core_traffic;
    for (int word = 0; word < 5; word++)
      cost_data[32*word +: 32] = $urandom;
    sum_credit = {1'b0, core_traffic && $urandom_range(2) == 0};
  end

  // REGISTER MASTER

  int accesses;
  int timeouts;

  initial begin
    accesses = 0;
    timeouts = 0;
  end

  // Four-phase access, abandoned when the port is reset
  task automatic register_access(input bit write, input int address, input logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    #1;
    reg_write = write;
    reg_addr = 3'(address);
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && reg_rst_n === 1'b1 && waited < ACK_TIMEOUT);
    #1;
    reg_req = 1'b0;
    if (reg_rst_n !== 1'b1)
      return;
    if (waited >= ACK_TIMEOUT) begin
      timeouts++;
      $display("HELD DATA FAIL: no acknowledge for address %0d at %0.3f ns", address, $realtime);
      return;
    end
    accesses++;
    do
      @(negedge reg_clk);
    while (reg_ack !== 1'b0 && reg_rst_n === 1'b1);
  endtask

  // TAKE-CYCLE RESETS

  int resets_in_take;

  initial
    resets_in_take = 0;

  task automatic reset_in_take(input real fraction);
    fork
      register_access(1'b1, 4, $urandom);
      begin
        @(posedge dut.u_register_port.stall_take);
        #(fraction * CLK_PERIOD_NS);
        if (dut.u_register_port.stall_take === 1'b1)
          resets_in_take++;
        reg_rst_n = 1'b0;
      end
    join
    repeat (RESET_HOLD_CYCLES) @(negedge reg_clk);
    #0.5;
    reg_rst_n = 1'b1;
  endtask

  initial begin
    #(TIME_LIMIT_NS);
    $display("HELD DATA FAIL: time limit of %0.0f ns reached", TIME_LIMIT_NS);
    $finish;
  end

  // SEQUENCE

  initial begin
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 3'd0;
    reg_wdata = 32'd0;
    sum_pause = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;

    // Both resets at power-up, the port released first
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #1;
    armed = 1'b1;
    repeat (RESET_HOLD_CYCLES) @(negedge reg_clk);
    #0.5;
    reg_rst_n = 1'b1;
    repeat (2) @(negedge clk);
    #0.5;
    rst_n = 1'b1;
    core_traffic = 1'b1;

    // Commit the reset set and clear the count once
    repeat (40) @(negedge clk);
    register_access(1'b1, 3, 64);
    register_access(1'b1, 4, 0);

    // A read loads the flag low, then a clear is abandoned in its take cycle
    for (int step = 0; step < OFFSETS; step++) begin
      repeat (20) @(negedge clk);
      register_access(1'b0, 4, 0);
      reset_in_take(0.1 + 0.8 * step / (OFFSETS - 1));
      register_access(1'b0, 4, 0);
      register_access(1'b1, 4, 0);
    end
    repeat (20) @(negedge clk);

    $display("HELD DATA checked %0d clk cycles, %0d flag changes, %0d clear edges, %0d accesses, %0d of %0d resets inside the take cycle",
             known_checks, held_changes, clear_changes, accesses, resets_in_take, OFFSETS);
    if (held_faults + timing_faults + unknown_faults > 0)
      $display("HELD DATA FAIL: %0d flag changes under a request, %0d clear edges off the clock, %0d unknown samples",
               held_faults, timing_faults, unknown_faults);
    else if (timeouts > 0)
      $display("HELD DATA FAIL: no acknowledge for %0d register accesses", timeouts);
    else if (resets_in_take != OFFSETS || clear_changes == 0)
      $display("HELD DATA FAIL: only %0d of %0d resets met the take cycle", resets_in_take, OFFSETS);
    else
      $display("HELD DATA PASS: the stall-count clear flag held and stall_clear and commit known through %0d take-cycle resets",
               resets_in_take);
    $finish;
  end

endmodule
