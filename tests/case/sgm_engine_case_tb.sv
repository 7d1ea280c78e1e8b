`timescale 1ns/1ps

module sgm_engine_case_tb;

  localparam real CLK_PERIOD_NS = 7.5;
  localparam real REG_CLK_PERIOD_NS = 20.0;
  localparam real REG_CLK_OFFSET_NS = 7.5;
  localparam int LANES = 4;
  localparam int CREDITS = 16;
  localparam int ACK_TIMEOUT = 64;          // reg_clk cycles
  localparam int WATCHDOG_CYCLES = 2000;    // clk cycles without progress
  localparam int IDLE_CYCLES = 100;         // clk cycles after the last sum beat
  localparam int ERROR_LIMIT = 10;

  // CLOCKS AND PORTS

  logic clk;
  logic rst_n;
  logic cost_valid;
  logic [40*LANES-1:0] cost_data;
  logic cost_ready;
  logic sum_valid;
  logic [80*LANES-1:0] sum_data;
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
    #(REG_CLK_OFFSET_NS);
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

  // RESULT

  string case_name;
  string case_folder;
  bit finished;
  int errors;
  string first_error;

  initial begin
    finished = 1'b0;
    errors = 0;
    first_error = "";
  end

  task automatic finish_case(input string reason);
    if (finished)
      return;
    finished = 1'b1;
    if (reason == "")
      $display("CASE PASS %s", case_name);
    else
      $display("CASE FAIL %s: %s", case_name, reason);
    $finish;
  endtask

  task automatic report(input string message);
    errors++;
    if (errors == 1)
      first_error = message;
    $display("case error %0d: %s at %0.3f ns", errors, message, $realtime);
    if (errors >= ERROR_LIMIT)
      finish_case($sformatf("stopped after %0d errors, first: %s", errors, first_error));
  endtask

  // CASE FILES

  int strip_count;
  int total_beats;
  int strip_first[];      // first beat of each strip
  int strip_beats[];
  int strip_width[];
  int strip_rows[];
  int strip_p1[];
  int strip_p2[];
  logic [40*LANES-1:0] cost_beats[];
  logic [80*LANES-1:0] sum_beats[];

  // Words of one hex file, without the // header lines
  logic [80*LANES-1:0] hex_words[$];

  task automatic read_hex(input string file, input int digits, output string reason);
    int handle;
    int line_number;
    int length;
    string line;
    logic [80*LANES-1:0] value;
    hex_words.delete();
    reason = "";
    handle = $fopen({case_folder, "/", file}, "r");
    if (handle == 0) begin
      reason = $sformatf("cannot open %s/%s", case_folder, file);
      return;
    end
    line_number = 0;
    while (reason == "" && $fgets(line, handle) > 0) begin
      line_number++;
      length = line.len();
      while (length > 0 && (line[length - 1] == "\n" || line[length - 1] == "\r" || line[length - 1] == " "))
        length--;
      if (length == 0 || (length >= 2 && line.substr(0, 1) == "//"))
        continue;
      if (length != digits || $sscanf(line, "%h", value) != 1 || $isunknown(value))
        reason = $sformatf("line %0d of %s/%s is not a word of %0d hex digits", line_number, case_folder, file, digits);
      else
        hex_words.push_back(value);
    end
    $fclose(handle);
  endtask

  function automatic int strip_of(input int beat);
    for (int strip = strip_count - 1; strip > 0; strip--)
      if (beat >= strip_first[strip])
        return strip;
    return 0;
  endfunction

  function automatic string check_strips();
    int bands;
    int whole;
    for (int strip = 0; strip < strip_count; strip++) begin
      if (strip_width[strip] < 16 || strip_width[strip] > 256)
        return $sformatf("strip %0d has width %0d, outside 16 to 256", strip, strip_width[strip]);
      if (strip_rows[strip] < 1 || strip_rows[strip] > 1024)
        return $sformatf("strip %0d has %0d rows, outside 1 to 1024", strip, strip_rows[strip]);
      if (strip_p2[strip] > 224)
        return $sformatf("strip %0d has P2 %0d, above 224", strip, strip_p2[strip]);
      bands = (strip_rows[strip] + LANES - 1) / LANES;
      whole = 4 * strip_width[strip] * bands + 8 * (LANES - 1);
      if (strip_beats[strip] != whole)
        return $sformatf("strip %0d holds %0d beats, but a whole %0dx%0d strip has %0d, so it cannot be played",
                         strip, strip_beats[strip], strip_width[strip], strip_rows[strip], whole);
    end
    return "";
  endfunction

  task automatic load_case(output string reason);
    logic [80*LANES-1:0] word;

    read_hex("strips.hex", 16, reason);
    if (reason != "")
      return;
    if (hex_words.size() < 2 || hex_words[0] != hex_words.size() - 1) begin
      reason = $sformatf("strips.hex lists %0d strips but holds %0d",
                         hex_words.size() > 0 ? hex_words[0] : 0, hex_words.size() - 1);
      return;
    end
    strip_count = hex_words.size() - 1;
    strip_first = new[strip_count];
    strip_beats = new[strip_count];
    strip_width = new[strip_count];
    strip_rows = new[strip_count];
    strip_p1 = new[strip_count];
    strip_p2 = new[strip_count];
    total_beats = 0;
    for (int strip = 0; strip < strip_count; strip++) begin
      word = hex_words[strip + 1];
      strip_first[strip] = total_beats;
      strip_beats[strip] = word[63:48];
      strip_p1[strip] = word[47:40];
      strip_p2[strip] = word[39:32];
      strip_rows[strip] = word[31:16];
      strip_width[strip] = word[15:0];
      total_beats += strip_beats[strip];
    end
    reason = check_strips();
    if (reason != "")
      return;

    read_hex("cost.hex", 10 * LANES, reason);
    if (reason != "")
      return;
    cost_beats = new[hex_words.size()];
    foreach (cost_beats[beat]) begin
      word = hex_words[beat];
      cost_beats[beat] = word[40*LANES-1:0];
    end

    read_hex("sum.hex", 20 * LANES, reason);
    if (reason != "")
      return;
    sum_beats = new[hex_words.size()];
    foreach (sum_beats[beat])
      sum_beats[beat] = hex_words[beat];

    if (cost_beats.size() != total_beats || sum_beats.size() != total_beats)
      reason = $sformatf("strips.hex lists %0d beats, cost.hex holds %0d and sum.hex %0d",
                         total_beats, cost_beats.size(), sum_beats.size());
  endtask

  // RANDOM SOURCES

  int seed;
  int gap_state;
  int credit_state;
  int junk_state;

  // REGISTER MASTER

  int strips_configured;
  int strips_started;

  task automatic register_write(input int address, input int data);
    int waited;
    @(negedge reg_clk);
    reg_write = 1'b1;
    reg_addr = 3'(address);
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b1)
      finish_case($sformatf("no acknowledge for a write to address %0d within %0d reg_clk cycles (reg_ack %b)",
                            address, ACK_TIMEOUT, reg_ack));
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b0)
      finish_case($sformatf("reg_ack stayed %b after a write to address %0d", reg_ack, address));
  endtask

  // The set of the next strip is committed only after the first beat of
  // the current one has transferred, because a later commit replaces a set
  // that is still waiting in the core.
  task automatic configure_strips();
    for (int strip = 0; strip < strip_count; strip++) begin
      if (strip > 0)
        wait (strips_started >= strip);
      register_write(0, strip_p1[strip]);
      register_write(1, strip_p2[strip]);
      register_write(2, strip_width[strip]);
      register_write(3, strip_rows[strip]);
      strips_configured++;
    end
  endtask

  // COST SOURCE
  // Beats are offered at the falling edge of clk and held until they
  // transfer. The first beat of a strip waits for its set to be acknowledged.

  bit traffic;
  int cost_taken;
  int source_strip;
  bit offer_taken;
  int gap_cycles;

  always @(negedge clk)
    if (traffic && !finished && (!cost_valid || offer_taken)) begin
      offer_taken = 1'b0;
      if (source_strip + 1 < strip_count && cost_taken == strip_first[source_strip + 1])
        source_strip++;
      if (cost_taken < total_beats
          && (cost_taken != strip_first[source_strip] || source_strip < strips_configured)
          && $unsigned($random(gap_state)) % 6 != 0) begin
        cost_valid = 1'b1;
        cost_data = cost_beats[cost_taken];
      end else begin
        cost_valid = 1'b0;
        for (int word = 0; word < 40 * LANES / 32; word++)
          cost_data[32*word +: 32] = $random(junk_state);
        if (cost_taken < total_beats)
          gap_cycles++;
      end
    end

  // SELECTOR
  // Credits go back one at a time after a random delay, and now and then
  // none go back for 8 to 31 cycles. The first 16 are kept until all of
  // them are held, so that every case with 16 beats or more runs out of
  // credit at least once.

  int sums_seen;
  int credits_returned;
  int credits_returned_before;  // up to the edge before the last
  int busy_cycles;
  int credit_empty_cycles;
  bit starving;

  always @(negedge clk)
    if (traffic && !finished) begin
      if (sums_seen - credits_returned >= CREDITS) begin
        credit_empty_cycles++;
        starving = 1'b0;
      end
      if (starving && sums_seen < total_beats) begin
        sum_credit = 2'b00;
      end else if (busy_cycles > 0) begin
        busy_cycles--;
        sum_credit = 2'b00;
      end else if ($unsigned($random(credit_state)) % 160 == 0) begin
        busy_cycles = 8 + $unsigned($random(credit_state)) % 24;
        sum_credit = 2'b00;
      end else if (sums_seen > credits_returned && $unsigned($random(credit_state)) % 8 != 0) begin
        sum_credit = 2'b01;
      end else begin
        sum_credit = 2'b00;
      end
    end

  // MONITOR

  bit checking;
  int cycles;
  int idle_cycles;

  always @(posedge clk)
    if (checking && !finished) begin
      cycles++;
      idle_cycles++;

      if ($isunknown(cost_ready))
        report("cost_ready unknown");
      if ($isunknown(sum_valid))
        report("sum_valid unknown");

      if (cost_valid && cost_ready === 1'b1) begin
        if (strips_started < strip_count && cost_taken == strip_first[strips_started])
          strips_started++;
        cost_taken++;
        offer_taken = 1'b1;
        idle_cycles = 0;
      end

      if (sum_valid === 1'b1) begin
        idle_cycles = 0;
        if ($isunknown(sum_data))
          report($sformatf("sum beat %0d (strip %0d) has unknown bits: %h", sums_seen,
                           strip_of(sums_seen), sum_data));
        else if (sums_seen >= total_beats)
          report($sformatf("sum beat %0d presented beyond the %0d expected", sums_seen, total_beats));
        else if (sum_data !== sum_beats[sums_seen])
          report($sformatf("sum beat %0d (strip %0d, beat %0d of the strip) expected %h seen %h",
                           sums_seen, strip_of(sums_seen), sums_seen - strip_first[strip_of(sums_seen)],
                           sum_beats[sums_seen], sum_data));
        sums_seen++;
        if (sums_seen > CREDITS + credits_returned_before)
          report($sformatf("sum beat %0d presented without a credit (%0d credits returned)",
                           sums_seen - 1, credits_returned_before));
      end

      credits_returned_before = credits_returned;
      if (sum_credit[0])
        credits_returned++;

      if (idle_cycles >= WATCHDOG_CYCLES && sums_seen < total_beats)
        finish_case($sformatf("no progress for %0d cycles, %0d of %0d cost beats taken, %0d sum beats seen",
                              WATCHDOG_CYCLES, cost_taken, total_beats, sums_seen));
    end

  // SEQUENCE

  initial begin
    string reason;

    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    cost_valid = 1'b0;
    cost_data = '0;
    sum_credit = 2'b00;
    sum_pause = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 3'd0;
    reg_wdata = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    traffic = 1'b0;
    checking = 1'b0;
    cost_taken = 0;
    strips_configured = 0;
    strips_started = 0;
    source_strip = 0;
    offer_taken = 1'b0;
    gap_cycles = 0;
    sums_seen = 0;
    credits_returned = 0;
    credits_returned_before = 0;
    busy_cycles = 0;
    credit_empty_cycles = 0;
    starving = 1'b1;
    cycles = 0;
    idle_cycles = 0;

    if (!$value$plusargs("case=%s", case_name))
      case_name = "penalty_ceiling";
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    case_folder = {case_folder, "/", case_name};
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    gap_state = seed;
    credit_state = seed ^ 32'h2c1b_3c6d;
    junk_state = seed ^ 32'h6a09_e667;

    load_case(reason);
    if (reason != "")
      finish_case(reason);

    // Resets, the register port released first
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    checking = 1'b1;
    traffic = 1'b1;

    configure_strips();

    wait (sums_seen >= total_beats);
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);

    $display("case %s: seed %0d, %0d strips, %0d beats, %0d cycles, %0d input gap cycles, %0d cycles out of credit",
             case_name, seed, strip_count, total_beats, cycles, gap_cycles, credit_empty_cycles);
    if (errors == 1)
      finish_case({"1 error: ", first_error});
    else if (errors > 1)
      finish_case($sformatf("%0d errors, first: %s", errors, first_error));
    else if (cost_taken != total_beats)
      finish_case($sformatf("%0d of %0d cost beats taken", cost_taken, total_beats));
    else if (sums_seen != total_beats)
      finish_case($sformatf("%0d sum beats seen for %0d cost beats", sums_seen, total_beats));
    else
      finish_case("");
  end

endmodule
