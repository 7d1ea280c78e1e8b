`timescale 1ns/1ps

module sgm_engine_xcheck_tb;

  localparam real CLK_PERIOD_NS = 7.5;
  localparam real REG_CLK_PERIOD_NS = 20.0;
  localparam int RESET_CYCLES = 2;          // two-flop reset synchronizer
  localparam int RESET_HOLD_CYCLES = 5;
  localparam int ACK_TIMEOUT = 200;         // reg_clk cycles
  localparam int REPORT_LIMIT = 12;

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

  // The register clock starts out of phase with the core clock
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

  // UNKNOWN OUTPUTS
  // A domain is checked from the RESET_CYCLES-th rising edge of its clock
  // after its reset pin first falls, and in every cycle after that.

  string phase;
  int core_reset_edges;
  int register_reset_edges;
  int core_checks;
  int register_checks;
  int unknowns;
  int unknown_data_cycles;

  initial begin
    phase = "power-up";
    core_reset_edges = -1;
    register_reset_edges = -1;
    core_checks = 0;
    register_checks = 0;
    unknowns = 0;
    unknown_data_cycles = 0;
  end

  task automatic report_unknown(input string name, input logic [7:0] value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("XCHECK unknown %s = %b at %0.1f ns (%s)", name, value, $realtime, phase);
  endtask

  always @(posedge clk)
    if (core_reset_edges >= 0 && core_reset_edges < RESET_CYCLES)
      core_reset_edges++;

  always @(posedge reg_clk)
    if (register_reset_edges >= 0 && register_reset_edges < RESET_CYCLES)
      register_reset_edges++;

  always @(negedge clk) begin
    if (core_reset_edges >= RESET_CYCLES) begin
      core_checks++;
      if ($isunknown(cost_ready))
        report_unknown("cost_ready", {7'd0, cost_ready});
      if ($isunknown(sum_valid))
        report_unknown("sum_valid", {7'd0, sum_valid});
      if (sum_valid === 1'b1 && $isunknown(sum_data))
        unknown_data_cycles++;
    end
    if (core_reset_edges >= RESET_CYCLES && register_reset_edges >= RESET_CYCLES)
      if ($isunknown(scan_out))
        report_unknown("scan_out", scan_out);
  end

  always @(negedge reg_clk) begin
    if (register_reset_edges >= RESET_CYCLES) begin
      register_checks++;
      if ($isunknown(reg_ack))
        report_unknown("reg_ack", {7'd0, reg_ack});
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        unknown_data_cycles++;
    end
  end

  // COST SOURCE AND SELECTOR
  // Inputs are unknown until the first core reset ends, and then change on
  // the falling edge. A beat is offered in most cycles and held until it
  // transfers, and credits return while the selector holds beats.

  bit core_traffic;
  bit holding;
  int buffered;
  int beats_in;
  int beats_out;

  initial begin
    core_traffic = 1'b0;
    holding = 1'b0;
    buffered = 0;
    beats_in = 0;
    beats_out = 0;
  end

  always @(negedge clk) begin
    if (core_traffic && rst_n !== 1'b1) begin
      holding = 1'b0;
      buffered = 0;
      cost_valid = 1'b0;
      sum_credit = 2'b00;
    end else if (core_traffic) begin
      if (sum_valid === 1'b1) begin
        buffered++;
        beats_out++;
      end
      if (!holding && $urandom_range(15) != 0) begin
        holding = 1'b1;
        for (int word = 0; word < 5; word++)
          cost_data[32*word +: 32] = $urandom;
      end
      cost_valid = holding;
      if (holding && cost_ready === 1'b1) begin
        holding = 1'b0;
        beats_in++;
      end
      sum_credit = 2'b00;
      if (buffered > 0 && $urandom_range(3) != 0) begin
        sum_credit[0] = 1'b1;
        buffered--;
      end
    end
  end

  // REGISTER MASTER
  // Inputs are unknown until the first register port reset ends. Four-phase
  // accesses to random addresses are abandoned when the port is reset and
  // start again in the first reg_clk cycle after the reset ends.

  bit register_traffic;
  int accesses;
  int timeouts;

  initial begin
    register_traffic = 1'b0;
    accesses = 0;
    timeouts = 0;
  end

  task automatic register_access();
    int waited;
    reg_write = 1'($urandom_range(1));
    reg_addr = 3'($urandom_range(7));
    reg_wdata = reg_addr == 3'd2 ? 32'($urandom_range(16, 256))
              : reg_addr == 3'd3 ? 32'($urandom_range(1, 16))
              : $urandom;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && reg_rst_n === 1'b1 && waited < ACK_TIMEOUT);
    reg_req = 1'b0;
    if (reg_rst_n !== 1'b1)
      return;
    if (waited >= ACK_TIMEOUT) begin
      timeouts++;
      return;
    end
    accesses++;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && reg_rst_n === 1'b1 && waited < ACK_TIMEOUT);
  endtask

  initial begin
    forever begin
      @(negedge reg_clk);
      if (register_traffic && reg_rst_n === 1'b1)
        register_access();
    end
  end

  // RESET SEQUENCE

  task automatic core_reset(input string name);
    phase = name;
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    if (core_reset_edges < 0)
      core_reset_edges = 0;
    repeat (RESET_HOLD_CYCLES) @(posedge clk);
    @(negedge clk);
    #0.5;
    rst_n = 1'b1;
    sum_pause = 1'b0;
    core_traffic = 1'b1;
  endtask

  task automatic register_reset(input string name);
    phase = name;
    @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b0;
    if (register_reset_edges < 0)
      register_reset_edges = 0;
    repeat (RESET_HOLD_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    #0.5;
    reg_rst_n = 1'b1;
    reg_req = 1'b0;
    register_traffic = 1'b1;
  endtask

  initial begin
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;

    // Every flop is unknown here, and both domains are reset at power-up
    repeat (4) @(posedge clk);
    $display("XCHECK at power-up: cost_ready %b, sum_valid %b, reg_ack %b", cost_ready, sum_valid, reg_ack);
    fork
      core_reset("core reset from power-up");
      begin
        @(posedge reg_clk);
        #1;
        reg_rst_n = 1'b0;
        repeat (RESET_HOLD_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        #0.5;
        reg_rst_n = 1'b1;
        reg_req = 1'b0;
      end
    join
    phase = "core traffic, register port idle";
    repeat (200) @(posedge clk);

    register_reset("register port reset during core traffic");
    phase = "core and register traffic";
    repeat (300) @(posedge clk);

    core_reset("core reset in mid-traffic");
    phase = "traffic after the core reset";
    repeat (300) @(posedge clk);

    register_reset("register port reset in mid-traffic");
    phase = "traffic after the register port reset";
    repeat (300) @(posedge clk);

    $display("XCHECK checked %0d clk cycles and %0d reg_clk cycles; %0d beats in, %0d out, %0d register accesses, %0d without acknowledge",
             core_checks, register_checks, beats_in, beats_out, accesses, timeouts);
    if (unknown_data_cycles > 0)
      $display("XCHECK note: %0d cycles with unknown bits in sum_data or reg_rdata while valid", unknown_data_cycles);
    if (unknowns > 0)
      $display("XCHECK FAIL: %0d unknown control output samples after reset", unknowns);
    else if (timeouts > 0)
      $display("XCHECK FAIL: no acknowledge for %0d register accesses", timeouts);
    else if (beats_out < 200 || accesses < 20)
      $display("XCHECK FAIL: too little traffic to judge");
    else
      $display("XCHECK PASS: cost_ready, sum_valid, reg_ack and scan_out known in every cycle after reset");
    $finish;
  end

endmodule
