`timescale 1ns/1ps

module sgm_engine_scan_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 256;       // bits compared after each chain has filled
  localparam int MINIMUM_WINDOW = 64;

  // CLOCKS
  // Both domains shift at 40 ns, in phase.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #20ns clk = ~clk;
  always #20ns reg_clk = ~reg_clk;

  // PORTS
  logic         rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic         cost_valid = 1'b0;
  logic [159:0] cost_data = '0;
  logic         cost_ready;
  logic         sum_valid;
  logic [319:0] sum_data;
  logic [1:0]   sum_credit = '0;
  logic         sum_pause = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [2:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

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

  // CHAIN DESCRIPTION
  int length [CHAINS];
  int inverted [CHAINS];
  int cycles;
  int filled;                        // cycles until the longest chain is full

  // ACTIVITY
  string activity_file;
  int activity_cycles;

  // PATTERN AND RESPONSE
  logic [31:0] state [CHAINS];
  bit sent [CHAINS][$];
  bit received [CHAINS][$];

  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Smallest delay at which the response agrees with the pattern over at least
  // MINIMUM_WINDOW bits, or -1.
  function automatic int observed_delay(int chain);
    for (int delay = 0; delay <= cycles - MINIMUM_WINDOW; delay++) begin
      bit agrees = 1'b1;
      for (int cycle = delay; cycle < cycles && agrees; cycle++) begin
        if (received[chain][cycle] != (sent[chain][cycle - delay] ^ inverted[chain][0])) begin
          agrees = 1'b0;
        end
      end
      if (agrees) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    bit all_pass = 1'b1;
    bit described = 1'b1;

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL: no length given for chain %0d", chain);
        described = 1'b0;
      end
      if (!$value$plusargs($sformatf("chain_inverted%0d=%%d", chain), inverted[chain])) begin
        inverted[chain] = 0;
      end
      if (length[chain] + MARGIN > cycles) begin
        cycles = length[chain] + MARGIN;
      end
      state[chain] = 32'h9e37_79b9 * (chain + 1);
    end
    if (!described) begin
      $finish;
    end

    filled = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > filled) begin
        filled = length[chain];
      end
    end
    if ($value$plusargs("activity=%s", activity_file)) begin
      if (!$value$plusargs("activity_cycles=%d", activity_cycles)) begin
        activity_cycles = 400;
      end
      if (filled + activity_cycles + 1 > cycles) begin
        cycles = filled + activity_cycles + 1;
      end
    end

    // SHIFT
    // The response is sampled on the falling edge, before the next pattern
    // bit is driven, so bit k of the pattern appears at sample k + length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      // The record runs from here to the end of the shift, because $dumpoff
      // has no effect under Verilator.
      if (cycle == filled && activity_file != "") begin
        $dumpfile(activity_file);
        $dumpvars(0, dut);
        $display("ACTIVITY %0d cycles from %0d ns", cycles - 1 - filled, $time);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain].push_back(scan_out[chain]);
        state[chain] = next_state(state[chain]);
        sent[chain].push_back(state[chain][0]);
        scan_in[chain] = state[chain][0];
      end
    end

    // COMPARE
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int first_error;

      errors = 0;
      first_error = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (received[chain][cycle] != (sent[chain][cycle - length[chain]] ^ inverted[chain][0])) begin
          if (first_error < 0) begin
            first_error = cycle;
          end
          errors++;
        end
      end
      if (length[chain] > 0 && errors == 0) begin
        $display("PASS chain %0d: delay of %0d cycles as traced, %0d bits compared", chain,
                 length[chain], cycles - length[chain]);
      end else begin
        int delay;

        delay = observed_delay(chain);
        all_pass = 1'b0;
        $display("FAIL chain %0d: traced length %0d, %0d of %0d bits differ (first at cycle %0d), %s",
                 chain, length[chain], errors, cycles - length[chain], first_error,
                 delay < 0 ? "no delay fits the response" : $sformatf("response fits a delay of %0d", delay));
      end
    end

    if (all_pass) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
