`timescale 1ns/1ps

module sgm_engine_tb;

  localparam int LANES = 4;
  localparam int COST_WIDTH = 40 * LANES;
  localparam int SUM_WIDTH = 80 * LANES;
  localparam int LATENCY = 7;
  localparam int STAGES = LATENCY - 1;      // input register to the sum stage
  localparam int CREDITS = 16;
  localparam int READY_AFTER_RESET = 4;     // cycles from the release of rst_n
  localparam int LOCAL_ACK_CYCLES = 3;
  localparam int CORE_ACK_CYCLES = 16;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_STRIPS = 8;
  localparam int MAX_ERRORS = 10;

  // CLOCKS AND PORTS

  real period_ns;
  real reg_period_ns;
  real reg_phase_ns;

  logic clk;
  logic rst_n;
  logic cost_valid;
  logic [COST_WIDTH-1:0] cost_data;
  logic cost_ready;
  logic sum_valid;
  logic [SUM_WIDTH-1:0] sum_data;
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

  sgm_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .cost_valid(cost_valid),
    .cost_data(cost_data),
    .cost_ready(cost_ready),
    .sum_valid(sum_valid),
    .sum_data(sum_data),
    .sum_credit(sum_credit),
    .sum_pause(sum_pause),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SELECTION

  string test_name;
  int seed;
  int watchdog_cycles;
  int errors;
  int cycle;
  int trace_from;
  int trace_to;
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic logic [COST_WIDTH-1:0] random_cost();
    logic [COST_WIDTH-1:0] value;
    for (int i = 0; i < COST_WIDTH / 32; i++)
      value[32*i +: 32] = next_random();
    return value;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL [%s] cycle %0d: %s", test_name, cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL [%s] stopped after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5;
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = -1;
    random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (random_state == 0)
      random_state = 1;
    reg_period_ns = 20.0;
    reg_phase_ns = 2.9 + 1.3 * (seed % 11);
    errors = 0;
  end

  initial begin
    clk = 1'b0;
    #0.001;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #0.001;
    #(reg_phase_ns);
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  // CASE FILES

  logic [COST_WIDTH-1:0] cost_beats [MAX_BEATS];
  logic [SUM_WIDTH-1:0] sum_beats [MAX_BEATS];
  logic [63:0] strip_words [MAX_STRIPS + 1];

  int strip_count;
  int strip_width [MAX_STRIPS];
  int strip_rows [MAX_STRIPS];
  int strip_p1 [MAX_STRIPS];
  int strip_p2 [MAX_STRIPS];
  int strip_first [MAX_STRIPS];
  int strip_stored [MAX_STRIPS];
  int strip_total [MAX_STRIPS];
  int case_beats;
  int beat_strip [MAX_BEATS];
  bit beat_last [MAX_BEATS];
  int beat_slots [MAX_BEATS];
  int strip_offered [MAX_STRIPS];
  int strip_matched [MAX_STRIPS];

  function automatic int strip_beat_count(int width, int rows);
    return 4 * width * ((rows + LANES - 1) / LANES) + 8 * (LANES - 1);
  endfunction

  function automatic int beat_group(int beat);
    return (beat - strip_first[beat_strip[beat]]) % 4;
  endfunction

  // Lane slots of a beat that carry a pixel, from the beat order of the strip.
  function automatic int pixel_slots(int beat, int width, int rows);
    int count = 0;
    int bands = (rows + LANES - 1) / LANES;
    for (int lane = 0; lane < LANES; lane++) begin
      int position = beat - 8 * lane;
      if (position >= 0 && position < 4 * width * bands)
        if (LANES * (position / (4 * width)) + lane < rows)
          count++;
    end
    return count;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int first;
    folder = {"tests/cases/", name, "/"};
    first = 0;
    $readmemh({folder, "strips.hex"}, strip_words);
    $readmemh({folder, "cost.hex"}, cost_beats);
    $readmemh({folder, "sum.hex"}, sum_beats);
    strip_count = int'(strip_words[0]);
    if (strip_count < 1 || strip_count > MAX_STRIPS)
      fail($sformatf("case %s has %0d strips", name, strip_count));
    for (int s = 0; s < strip_count; s++) begin
      logic [63:0] word;
      word = strip_words[s + 1];
      strip_width[s] = int'(word[15:0]);
      strip_rows[s] = int'(word[31:16]);
      strip_p2[s] = int'(word[39:32]);
      strip_p1[s] = int'(word[47:40]);
      strip_stored[s] = int'(word[63:48]);
      strip_total[s] = strip_beat_count(strip_width[s], strip_rows[s]);
      strip_first[s] = first;
      strip_offered[s] = 0;
      strip_matched[s] = 0;
      if (strip_stored[s] > strip_total[s] || first + strip_stored[s] > MAX_BEATS)
        fail($sformatf("strip %0d of case %s holds %0d beats", s, name, strip_stored[s]));
      for (int b = 0; b < strip_stored[s]; b++) begin
        beat_strip[first + b] = s;
        beat_last[first + b] = (b == strip_total[s] - 1);
        beat_slots[first + b] = pixel_slots(b, strip_width[s], strip_rows[s]);
      end
      first += strip_stored[s];
    end
    case_beats = first;
  endtask

  // SOURCE, SELECTOR AND PIPELINE STATE

  typedef enum int {GAP_NONE, GAP_ONE_IN_16, GAP_RANDOM} gap_policy_t;
  typedef enum int {CREDIT_PROMPT, CREDIT_BURSTS, CREDIT_WRAPS, CREDIT_RANDOM} credit_policy_t;

  gap_policy_t gap_policy;
  int gap_percent;
  int forced_gap_beat;
  int forced_gap_cycles;
  credit_policy_t credit_policy;
  bit spurious_returns;

  int next_beat;
  int offer_limit;
  bit holding;
  int source_cycle;

  int stage [1:STAGES];
  bit expected_valid;
  int expected_beat;
  logic [SUM_WIDTH-1:0] last_sum;
  bit have_presented;

  int credit;
  int buffer;
  int withhold_left;
  int burst_left;

  bit ramp;
  int ramp_cycles;
  int odd_timer;
  int in_reset_cycles;
  bit core_reset_applied;

  int offer_cycle [MAX_BEATS];
  int transfer_cycle [MAX_BEATS];
  int stalls_seen [MAX_BEATS];
  bit beat_transferred [MAX_BEATS];
  bit beat_presented [MAX_BEATS];
  bit beat_lost [MAX_BEATS];

  int beats_in;
  int beats_out;
  int beats_lost;
  int takes;
  int spurious_count;
  int max_buffer;
  longint stall_total;
  longint stall_prev;
  int holds_gap;
  int holds_credit;
  int holds_bank;
  int full_width_bank_holds;
  int gap_groups [4];
  int wrap_credit_holds;
  int empty_with_credit;
  int latency_checked;
  int latency_free_max;
  int latency_free_count;
  real pixels_out;
  int first_out_cycle;
  int last_out_cycle;
  int flush_bubbles;
  int flush_gaps_mixed;

  task automatic lose_beat(input int beat);
    if (beat >= 0 && !beat_lost[beat]) begin
      beat_lost[beat] = 1'b1;
      beats_lost++;
    end
  endtask

  // A core reset loses the beats inside the pipeline and the one on its way out.
  task automatic clear_pipeline();
    for (int i = 1; i <= STAGES; i++) begin
      lose_beat(stage[i]);
      stage[i] = -1;
    end
    if (expected_valid) begin
      lose_beat(expected_beat);
      takes--;
    end
    expected_valid = 1'b0;
    expected_beat = -1;
    have_presented = 1'b0;
    credit = CREDITS;
    buffer = 0;
    withhold_left = 0;
    burst_left = 0;
    holding = 1'b0;
    ramp = 1'b1;
    ramp_cycles = 0;
    stall_total = 0;
    stall_prev = 0;
    source_cycle = 0;
  endtask

  initial begin
    for (int i = 1; i <= STAGES; i++)
      stage[i] = -1;
    for (int b = 0; b < MAX_BEATS; b++) begin
      offer_cycle[b] = 0;
      transfer_cycle[b] = 0;
      stalls_seen[b] = 0;
      beat_transferred[b] = 1'b0;
      beat_presented[b] = 1'b0;
      beat_lost[b] = 1'b0;
    end
    gap_policy = GAP_NONE;
    gap_percent = 0;
    forced_gap_beat = -1;
    forced_gap_cycles = 0;
    credit_policy = CREDIT_PROMPT;
    spurious_returns = 1'b0;
    cycle = 0;
    next_beat = 0;
    offer_limit = 0;
    beats_in = 0;
    beats_out = 0;
    beats_lost = 0;
    takes = 0;
    spurious_count = 0;
    max_buffer = 0;
    holds_gap = 0;
    holds_credit = 0;
    holds_bank = 0;
    full_width_bank_holds = 0;
    for (int g = 0; g < 4; g++)
      gap_groups[g] = 0;
    wrap_credit_holds = 0;
    empty_with_credit = 0;
    latency_checked = 0;
    latency_free_max = 0;
    latency_free_count = 0;
    pixels_out = 0.0;
    first_out_cycle = -1;
    last_out_cycle = -1;
    flush_bubbles = 0;
    flush_gaps_mixed = 0;
    odd_timer = 0;
    in_reset_cycles = 0;
    last_sum = '0;
    expected_valid = 1'b0;
    expected_beat = -1;
    clear_pipeline();
    core_reset_applied = 1'b0;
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
  end

  function automatic bit gap_allows();
    if (forced_gap_cycles > 0 && next_beat == forced_gap_beat) begin
      forced_gap_cycles--;
      return 1'b0;
    end
    case (gap_policy)
      GAP_ONE_IN_16: return (source_cycle % 16) != 15;
      GAP_RANDOM: return random_below(100) >= gap_percent;
      default: return 1'b1;
    endcase
  endfunction

  // Beats offered around a band boundary, where the lanes wrap their rows
  function automatic bit near_wrap();
    int s;
    int offset;
    int band_length;
    if (next_beat >= case_beats)
      return 1'b0;
    s = beat_strip[next_beat];
    band_length = 4 * strip_width[s];
    offset = next_beat - strip_first[s];
    return offset % band_length >= band_length - 24 || (offset >= band_length && offset % band_length < 40);
  endfunction

  function automatic bit full_width_inside();
    for (int i = 1; i <= STAGES; i++)
      if (stage[i] >= 0 && strip_width[beat_strip[stage[i]]] == 256)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit selector_returns();
    case (credit_policy)
      CREDIT_BURSTS: begin
        if (withhold_left > 0) begin
          withhold_left--;
          return 1'b0;
        end
        if (buffer == 0)
          return 1'b0;
        if (burst_left <= 1) begin
          withhold_left = 3 + random_below(38);
          burst_left = 1 + random_below(20);
        end else begin
          burst_left--;
        end
        return 1'b1;
      end
      CREDIT_WRAPS: begin
        if (buffer == 0)
          return 1'b0;
        if (near_wrap())
          return ((cycle / 9) % 3) == 0;
        return 1'b1;
      end
      CREDIT_RANDOM: begin
        if (withhold_left > 0) begin
          withhold_left--;
          return 1'b0;
        end
        if (random_below(64) == 0)
          withhold_left = 4 + random_below(24);
        return buffer > 0 && random_below(4) != 0;
      end
      default: return buffer > 0;
    endcase
  endfunction

  // In-reset checks start at the first rising clock edge with the reset low. A
  // reset already low at time 0 has no falling edge, so until that edge the
  // netlist's flops keep their start values.
  always @(posedge clk or posedge rst_n)
    core_reset_applied <= !rst_n;

  // CORE CYCLE
  // Inputs are driven and outputs sampled on the falling edge, so every
  // value below belongs to the cycle that ends at the next rising edge.

  always @(negedge clk) begin
    bit flushing;
    bit mixed;
    int flushing_strip;
    bit advance;
    bit transfer;
    bit occupied;
    bit returned;
    int take;

    cycle++;
    if (cycle > watchdog_cycles && watchdog_cycles > 0) begin
      fail($sformatf("watchdog after %0d cycles: %0d of %0d beats in, %0d out",
                     watchdog_cycles, beats_in, case_beats, beats_out));
      $finish;
    end

    if (!rst_n) begin
      in_reset_cycles++;
      if (core_reset_applied) begin
        if (cost_ready !== 1'b0)
          fail("cost_ready high while rst_n is low");
        if (sum_valid !== 1'b0)
          fail("sum_valid high while rst_n is low");
      end
      clear_pipeline();
      cost_valid = 1'(random_below(2));
      cost_data = random_cost();
      sum_credit = 2'(random_below(4));
      sum_pause = 1'(random_below(2));
    end else begin
      in_reset_cycles = 0;
      source_cycle++;

      // Sum port against the predicted beat
      if (sum_valid !== expected_valid)
        fail($sformatf("sum_valid %b, expected %b (beat %0d)", sum_valid, expected_valid, expected_beat));
      if (expected_valid) begin
        if (sum_data !== sum_beats[expected_beat])
          fail($sformatf("sum beat %0d (strip %0d, beat %0d of it): got %h, expected %h",
                         expected_beat, beat_strip[expected_beat],
                         expected_beat - strip_first[beat_strip[expected_beat]],
                         sum_data, sum_beats[expected_beat]));
        else
          strip_matched[beat_strip[expected_beat]]++;
        if (cycle - transfer_cycle[expected_beat] != LATENCY + stalls_seen[expected_beat])
          fail($sformatf("beat %0d presented %0d cycles after its transfer with %0d stalls",
                         expected_beat, cycle - transfer_cycle[expected_beat], stalls_seen[expected_beat]));
        latency_checked++;
        if (stalls_seen[expected_beat] == 0) begin
          latency_free_count++;
          if (cycle - transfer_cycle[expected_beat] > latency_free_max)
            latency_free_max = cycle - transfer_cycle[expected_beat];
        end
        if (beat_presented[expected_beat])
          fail($sformatf("beat %0d presented twice", expected_beat));
        beat_presented[expected_beat] = 1'b1;
        beats_out++;
        pixels_out += beat_slots[expected_beat] / 4.0;
        if (first_out_cycle < 0)
          first_out_cycle = cycle;
        last_out_cycle = cycle;
      end else if (have_presented && sum_data !== last_sum) begin
        fail($sformatf("sum_data changed between beats: %h, last beat %h", sum_data, last_sum));
      end
      if (sum_valid === 1'b1) begin
        last_sum = sum_data;
        have_presented = 1'b1;
      end

      // Ready against the credit count
      if (ramp) begin
        ramp_cycles++;
        if (cost_ready === 1'b1)
          ramp = 1'b0;
        else if (ramp_cycles >= READY_AFTER_RESET)
          fail($sformatf("cost_ready still low %0d cycles after rst_n rose", ramp_cycles));
      end
      if (!ramp) begin
        if (cost_ready === 1'b1 && credit < 1)
          fail("cost_ready high with no credit");
        if (cost_ready !== 1'b1 && credit >= 1 && odd_timer == 0)
          fail($sformatf("cost_ready low with %0d credits and no bank hold possible", credit));
        if (cost_ready === 1'b1 && credit >= 1 && stage[1] < 0)
          empty_with_credit++;
      end

      // Source
      if (!holding && next_beat < offer_limit && gap_allows()) begin
        holding = 1'b1;
        offer_cycle[next_beat] = cycle;
        strip_offered[beat_strip[next_beat]]++;
      end
      cost_valid = holding;
      cost_data = holding ? cost_beats[next_beat] : random_cost();
      transfer = holding && cost_ready === 1'b1;

      // Pipeline as the hold decision moves it
      flushing = 1'b0;
      occupied = 1'b0;
      mixed = 1'b0;
      flushing_strip = -1;
      for (int i = 1; i <= STAGES; i++) begin
        if (stage[i] >= 0) begin
          occupied = 1'b1;
          if (beat_last[stage[i]]) begin
            flushing = 1'b1;
            flushing_strip = beat_strip[stage[i]];
          end
        end
      end
      for (int i = 1; i <= STAGES; i++)
        if (flushing && stage[i] >= 0 && beat_strip[stage[i]] != flushing_strip)
          mixed = 1'b1;

      // The flush stops once a beat of the next strip is inside. An empty
      // input register then stalls, because a bubble between two beats of one
      // strip would shift the lane-to-lane delays, which count advances.
      if (mixed) begin
        flushing = 1'b0;
        if (stage[1] < 0)
          flush_gaps_mixed++;
      end
      advance = (stage[1] >= 0 || flushing) && cost_ready === 1'b1;
      if (advance && stage[1] < 0)
        flush_bubbles++;
      if (!advance && occupied) begin
        stall_prev = stall_total;
        if (stall_total < 64'hffff_ffff)
          stall_total++;
        for (int i = 1; i <= STAGES; i++)
          if (stage[i] >= 0)
            stalls_seen[stage[i]]++;
        if (cost_ready !== 1'b1 && credit < 1) begin
          holds_credit++;
          if (near_wrap())
            wrap_credit_holds++;
        end
        else if (cost_ready !== 1'b1) begin
          holds_bank++;
          if (odd_timer == 0 && full_width_inside()) begin
            full_width_bank_holds++;
            if (full_width_bank_holds == 1)
              fail($sformatf("bank hold on a width-256 strip, beat %0d next", next_beat));
          end
        end else begin
          holds_gap++;
          if (next_beat < case_beats)
            gap_groups[beat_group(next_beat)]++;
        end
      end else begin
        stall_prev = stall_total;
      end

      expected_valid = advance && stage[STAGES] >= 0;
      expected_beat = expected_valid ? stage[STAGES] : -1;
      if (advance) begin
        for (int i = STAGES; i > 1; i--)
          stage[i] = stage[i - 1];
        stage[1] = -1;
      end
      if (transfer) begin
        if (stage[1] >= 0)
          fail($sformatf("beat %0d taken while beat %0d waits in the input register", next_beat, stage[1]));
        stage[1] = next_beat;
        transfer_cycle[next_beat] = cycle;
        stalls_seen[next_beat] = 0;
        beat_transferred[next_beat] = 1'b1;
        next_beat++;
        holding = 1'b0;
        beats_in++;
      end

      // Widths that are not a multiple of 4 may hold on banks
      odd_timer = odd_timer > 0 ? odd_timer - 1 : 0;
      for (int i = 1; i <= STAGES; i++)
        if (stage[i] >= 0 && strip_width[beat_strip[stage[i]]] % 4 != 0)
          odd_timer = 32;
      if (holding && strip_width[beat_strip[next_beat]] % 4 != 0)
        odd_timer = 32;

      // Selector and the credit count that the engine must keep
      take = expected_valid ? 1 : 0;
      returned = selector_returns();
      if (returned) begin
        buffer--;
      end else if (spurious_returns && credit == CREDITS && take == 0 && buffer == 0
                   && sum_valid !== 1'b1 && random_below(3) == 0) begin
        returned = 1'b1;
        spurious_count++;
      end
      sum_credit = {1'(random_below(2)), returned};
      sum_pause = 1'(random_below(2));
      if (cycle >= trace_from && cycle <= trace_to)
        $display("trace %0d: valid %b ready %b credit %0d flushing %b advance %b sum_valid %b return %b, then stages %0d %0d %0d %0d %0d %0d",
                 cycle, cost_valid, cost_ready, credit, flushing, advance, sum_valid, returned,
                 stage[1], stage[2], stage[3], stage[4], stage[5], stage[6]);
      takes += take;
      credit = credit - take + (returned ? 1 : 0);
      if (credit > CREDITS)
        credit = CREDITS;
      if (credit < 0)
        fail("credit count below zero");
      if (sum_valid === 1'b1)
        buffer++;
      if (buffer > max_buffer)
        max_buffer = buffer;
      if (buffer > CREDITS)
        fail($sformatf("selector holds %0d beats, more than its %0d credits", buffer, CREDITS));
    end
  end

  // REGISTER PORT

  bit reg_checks;
  bit reg_ack_seen;
  bit register_reset_applied;
  longint ack_stall_high;
  longint req_stall_low;
  realtime ack_rise_time;
  realtime core_release_time;

  initial begin
    reg_checks = 1'b0;
    reg_ack_seen = 1'b0;
    register_reset_applied = 1'b0;
    ack_stall_high = 0;
    req_stall_low = 0;
    ack_rise_time = 0;
    core_release_time = 0;
  end

  always @(posedge reg_ack) begin
    ack_stall_high = stall_total;
    ack_rise_time = $realtime;
  end

  // Register port reset applied
  always @(posedge reg_clk or posedge reg_rst_n)
    register_reset_applied <= !reg_rst_n;

  always @(negedge reg_clk) begin
    if (reg_checks) begin
      if (!reg_rst_n && register_reset_applied && reg_ack !== 1'b0)
        fail("reg_ack high while reg_rst_n is low");
      if (reg_ack !== 1'b1 && reg_rdata !== 32'd0)
        fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
      if (reg_rst_n) begin
        if (reg_ack === 1'b1 && !reg_ack_seen && reg_req !== 1'b1)
          fail("reg_ack rose with no request");
        if (reg_ack !== 1'b1 && reg_ack_seen && reg_req === 1'b1)
          fail("reg_ack fell while reg_req is high");
      end
    end
    reg_ack_seen = reg_ack === 1'b1;
  end

  task automatic reg_idle_inputs();
    reg_write = 1'(random_below(2));
    reg_addr = 3'(random_below(8));
    reg_wdata = next_random();
  endtask

  // Four-phase access; bound is the acknowledge limit in reg_clk cycles, 0 for none.
  task automatic reg_access(input bit write, input int address, input logic [31:0] data,
                            output logic [31:0] read_data, input int bound, output int cycles);
    @(negedge reg_clk);
    #1;
    reg_write = write;
    reg_addr = 3'(address);
    reg_wdata = data;
    reg_req = 1'b1;
    req_stall_low = stall_prev;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
      if (!reg_rst_n) begin
        #1;
        reg_req = 1'b0;
        read_data = 'x;
        return;
      end
      if (cycles > 2000) begin
        fail($sformatf("no acknowledge for address %0d", address));
        read_data = 'x;
        return;
      end
    end while (reg_ack !== 1'b1);
    if (bound > 0 && cycles > bound)
      fail($sformatf("address %0d %s acknowledged after %0d reg_clk cycles, limit %0d",
                     address, write ? "write" : "read", cycles, bound));
    read_data = reg_rdata;
    #1;
    reg_req = 1'b0;
    reg_idle_inputs();
    do begin
      @(negedge reg_clk);
      if (!reg_rst_n)
        return;
    end while (reg_ack !== 1'b0);
  endtask

  function automatic int ack_bound(input bit write, input int address);
    if (address == 4 || (address == 3 && write))
      return CORE_ACK_CYCLES;
    return LOCAL_ACK_CYCLES;
  endfunction

  task automatic reg_write_checked(input int address, input logic [31:0] data);
    logic [31:0] ignored;
    int cycles;
    reg_access(1'b1, address, data, ignored, ack_bound(1'b1, address), cycles);
  endtask

  task automatic reg_read_expect(input int address, input logic [31:0] expected);
    logic [31:0] value;
    int cycles;
    reg_access(1'b0, address, 32'd0, value, ack_bound(1'b0, address), cycles);
    if (value !== expected)
      fail($sformatf("register %0d reads %h, expected %h", address, value, expected));
  endtask

  // Stall count windows: the count is taken, and cleared, at some core cycle inside each handshake.
  longint clear_low;
  longint clear_high;
  int stall_reads;
  int stall_reads_nonzero;

  initial begin
    clear_low = 0;
    clear_high = 0;
    stall_reads = 0;
    stall_reads_nonzero = 0;
  end

  task automatic stall_read_check();
    logic [31:0] value;
    longint low;
    longint high;
    int cycles;
    reg_access(1'b0, 4, 32'd0, value, CORE_ACK_CYCLES, cycles);
    low = req_stall_low - clear_high;
    high = ack_stall_high - clear_low;
    if (low < 0)
      low = 0;
    stall_reads++;
    if (value != 0)
      stall_reads_nonzero++;
    if (longint'(value) < low || longint'(value) > high)
      fail($sformatf("stall count reads %0d, expected %0d to %0d", value, low, high));
  endtask

  task automatic stall_clear();
    logic [31:0] ignored;
    int cycles;
    reg_access(1'b1, 4, next_random(), ignored, CORE_ACK_CYCLES, cycles);
    clear_low = req_stall_low;
    clear_high = ack_stall_high;
  endtask

  // SEQUENCES

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_reg_clk(input int count);
    repeat (count) @(negedge reg_clk);
  endtask

  task automatic wait_transferred(input int beat);
    while (!beat_transferred[beat])
      @(negedge clk);
  endtask

  // The core reset is asserted just after a rising edge, so that the cycle
  // the bench has already played out is complete in the engine too.
  task automatic assert_core_reset();
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    clear_low = 0;
    clear_high = 0;
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    #1;
    rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic start_up();
    wait_clk(3);
    wait_reg_clk(2);
    reg_checks = 1'b1;
    @(negedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
    @(negedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  task automatic write_fields(input int p1, input int p2, input int width);
    reg_write_checked(0, p1);
    reg_write_checked(1, p2);
    reg_write_checked(2, width);
  endtask

  task automatic write_strip_fields(input int s);
    write_fields(strip_p1[s], strip_p2[s], strip_width[s]);
  endtask

  task automatic commit_strip(input int s);
    reg_write_checked(3, strip_rows[s]);
  endtask

  task automatic release_strip(input int s);
    offer_limit = strip_first[s] + strip_stored[s];
  endtask

  // Each strip's set is written while the previous strip runs and committed
  // after that strip's first beat, so that it applies to the strip it belongs to.
  task automatic play_strips(input int first, input int last);
    for (int s = first; s <= last; s++) begin
      write_strip_fields(s);
      if (s > first)
        wait_transferred(strip_first[s - 1]);
      commit_strip(s);
      release_strip(s);
    end
  endtask

  task automatic drain(input int idle_cycles);
    while (next_beat < offer_limit || beats_out < beats_in - beats_lost)
      @(negedge clk);
    wait_clk(idle_cycles);
  endtask

  task automatic check_strip_back_to_back(input int s);
    int last_beat = strip_first[s - 1] + strip_stored[s - 1] - 1;
    if (transfer_cycle[strip_first[s]] != transfer_cycle[last_beat] + 1)
      fail($sformatf("strip %0d started %0d cycles after the last beat of strip %0d",
                     s, transfer_cycle[strip_first[s]] - transfer_cycle[last_beat], s - 1));
  endtask

  task automatic check_gap_after_first_beat(input int s, input int gap_cycles);
    int first_beat = strip_first[s];
    int seen = offer_cycle[first_beat + 1] - transfer_cycle[first_beat] - 1;
    if (seen != gap_cycles)
      fail($sformatf("strip %0d: %0d empty cycles after its first beat, expected %0d", s, seen, gap_cycles));
    $display("strip %0d: first beat transferred %0d cycle after the last of strip %0d, empty input cycles after it: %0d",
             s, transfer_cycle[first_beat] - transfer_cycle[first_beat - 1], s - 1, seen);
  endtask

  task automatic check_strip_beats(input int s);
    int expected = strip_beat_count(strip_width[s], strip_rows[s]);
    if (strip_stored[s] != expected || strip_offered[s] != expected || strip_matched[s] != expected)
      fail($sformatf("strip %0d (%0d x %0d): %0d beats in the case, %0d offered, %0d sums matched, N = %0d",
                     s, strip_width[s], strip_rows[s], strip_stored[s], strip_offered[s], strip_matched[s], expected));
    $display("strip %0d (%0d x %0d): N = %0d, beats offered %0d, sum beats matched %0d",
             s, strip_width[s], strip_rows[s], expected, strip_offered[s], strip_matched[s]);
  endtask

  task automatic check_mid_traffic();
    int held = 0;
    for (int i = 1; i <= STAGES; i++)
      if (stage[i] >= 0)
        held++;
    if (held == 0 || next_beat >= offer_limit)
      fail($sformatf("reset meets no traffic (%0d beats inside, beat %0d of %0d next)", held, next_beat, offer_limit));
  endtask

  task automatic report_holds();
    $display("holds: input gap %0d, no credit %0d, bank hold %0d; stall cycles %0d; flush bubbles %0d; gaps with the next strip behind a flush %0d",
             holds_gap, holds_credit, holds_bank, stall_total, flush_bubbles, flush_gaps_mixed);
  endtask

  task automatic finish_run();
    for (int b = 0; b < case_beats; b++)
      if (beat_transferred[b] && !beat_presented[b] && !beat_lost[b])
        fail($sformatf("beat %0d transferred and never presented", b));
    if (beats_out != beats_in - beats_lost)
      fail($sformatf("%0d beats in, %0d lost in resets, %0d out", beats_in, beats_lost, beats_out));
    if (takes != beats_out)
      fail($sformatf("%0d sum_valid cycles against %0d credits spent", beats_out, takes));
    report_holds();
    $display("beats in %0d, out %0d, lost %0d, latency checked %0d, largest selector buffer %0d",
             beats_in, beats_out, beats_lost, latency_checked, max_buffer);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL [%s] %0d errors", test_name, errors);
    $finish;
  endtask

  // RUNS

  task automatic run_workload();
    watchdog_cycles = 12000;
    load_case("workload");
    start_up();
    play_strips(0, strip_count - 1);
    drain(20);
    for (int s = 1; s < strip_count; s++)
      check_strip_back_to_back(s);
    if (holds_bank != 0)
      fail($sformatf("%0d bank holds at width 256", holds_bank));
    if (latency_free_count == 0)
      fail("no beat passed without a stall");
    $display("FIGURE pixels_per_cycle %0.4f", pixels_out / (last_out_cycle - first_out_cycle + 1));
    $display("FIGURE latency_cycles %0d", latency_free_max);
    if (pixels_out / (last_out_cycle - first_out_cycle + 1) < 0.94)
      fail("sustained rate below 0.94 pixels per cycle");
    finish_run();
  endtask

  task automatic run_input_gaps();
    watchdog_cycles = 8000;
    gap_policy = GAP_ONE_IN_16;
    load_case("input_gaps");
    start_up();
    play_strips(0, strip_count - 1);
    drain(20);
    if (holds_gap == 0)
      fail("the run saw no input gap");
    $display("cycles with an empty input register and credit in hand: %0d, cost_ready high in each",
             empty_with_credit);

    // Gaps must meet every group of a pixel, and none may start a bank hold
    $display("input gaps by group of the next beat: %0d %0d %0d %0d",
             gap_groups[0], gap_groups[1], gap_groups[2], gap_groups[3]);
    for (int g = 0; g < 4; g++)
      if (gap_groups[g] == 0)
        fail($sformatf("no input gap before a beat of group %0d", g));
    $display("bank holds on width-256 strips: %0d", full_width_bank_holds);
    if (full_width_bank_holds != 0)
      fail($sformatf("%0d bank holds on width-256 strips", full_width_bank_holds));

    // Rows that do not fill the last band
    for (int s = 0; s < strip_count; s++)
      check_strip_beats(s);
    finish_run();
  endtask

  task automatic run_credit_stress();
    watchdog_cycles = 12000;
    credit_policy = CREDIT_BURSTS;
    spurious_returns = 1'b1;
    load_case("credit_stress");
    start_up();
    play_strips(0, strip_count - 1);
    drain(40);
    if (holds_credit == 0 || max_buffer != CREDITS)
      fail($sformatf("credits never ran out (%0d credit holds, largest buffer %0d)", holds_credit, max_buffer));
    if (spurious_count == 0)
      fail("no credit was returned at a full count");
    $display("credit returns at a full count: %0d", spurious_count);
    finish_run();
  endtask

  task automatic run_strip_flush();
    int last_beat;
    watchdog_cycles = 2000;
    load_case("strip_flush");
    start_up();
    play_strips(0, 0);
    last_beat = strip_first[0] + strip_stored[0] - 1;
    wait_transferred(last_beat);
    wait_clk(50);
    if (beats_out != strip_total[0])
      fail($sformatf("%0d of %0d sum beats presented 50 cycles after the last cost beat",
                     beats_out, strip_total[0]));
    if (stall_total != 0 || latency_free_count != strip_total[0] || latency_free_max != LATENCY)
      fail($sformatf("%0d stalls, %0d beats at latency %0d", stall_total, latency_free_count, latency_free_max));

    // The next strip pushes the flush bubbles out, and sum_data must hold meanwhile
    play_strips(1, 1);
    drain(20);
    finish_run();
  endtask

  task automatic run_gap_latency();
    watchdog_cycles = 8000;
    gap_policy = GAP_RANDOM;
    gap_percent = 25;
    credit_policy = CREDIT_RANDOM;
    load_case("gap_latency");
    // A gap after the second strip's third beat, while the first strip flushes
    forced_gap_beat = strip_first[1] + 3;
    forced_gap_cycles = 2;
    start_up();
    play_strips(0, strip_count - 1);
    drain(20);
    if (stall_total < 20)
      fail($sformatf("only %0d stall cycles", stall_total));
    if (flush_gaps_mixed == 0)
      fail("no input gap met a flush with the next strip inside");
    $display("beats with stalls: latency equal to %0d plus stalls in each of %0d beats", LATENCY, latency_checked);
    finish_run();
  endtask

  task automatic run_odd_widths();
    watchdog_cycles = 30000;
    gap_policy = GAP_RANDOM;
    gap_percent = 6;
    credit_policy = CREDIT_WRAPS;
    load_case("odd_widths");
    start_up();
    play_strips(0, strip_count - 1);
    drain(20);
    if (holds_bank == 0)
      fail("no bank hold at widths 254 and 255");
    if (wrap_credit_holds == 0)
      fail("no credit hold near a row wrap");
    $display("credit holds near row wraps: %0d", wrap_credit_holds);
    finish_run();
  endtask

  task automatic run_parameter_change();
    watchdog_cycles = 3000;
    load_case("parameter_change");

    // Gaps of one and two cycles right after the first beats of strips 1 and 2,
    // while the strip before is still in the pipeline
    forced_gap_beat = strip_first[1] + 1;
    forced_gap_cycles = 1;
    start_up();
    play_strips(0, 2);
    wait_transferred(strip_first[1] + 1);
    forced_gap_beat = strip_first[2] + 1;
    forced_gap_cycles = 2;
    drain(20);
    check_strip_back_to_back(1);
    check_strip_back_to_back(2);
    check_gap_after_first_beat(1, 1);
    check_gap_after_first_beat(2, 2);
    if (flush_gaps_mixed != 3)
      fail($sformatf("%0d empty input cycles behind a flush, expected 3", flush_gaps_mixed));
    finish_run();
  endtask

  task automatic run_commit_boundary();
    watchdog_cycles = 4000;
    load_case("commit_boundary");
    start_up();
    write_strip_fields(0);
    commit_strip(0);
    release_strip(1);
    wait_transferred(strip_first[0]);
    write_strip_fields(2);
    if (beat_transferred[strip_first[1]])
      fail("width written after the strip boundary");
    wait_transferred(strip_first[1]);
    commit_strip(2);
    release_strip(2);
    drain(20);
    check_strip_back_to_back(1);
    finish_run();
  endtask

  task automatic run_core_reset();
    logic [31:0] ignored;
    int cycles;
    int release_cycle;
    watchdog_cycles = 12000;
    gap_policy = GAP_RANDOM;
    gap_percent = 10;
    credit_policy = CREDIT_RANDOM;
    load_case("core_reset");
    start_up();
    play_strips(0, 0);

    // A committed set still waiting at the reset is dropped
    wait_transferred(strip_first[0] + 40);
    write_fields(50, 70, 16);
    reg_write_checked(3, 4);

    // Reset in mid-traffic
    wait_transferred(strip_first[0] + 250);
    stall_read_check();
    wait_transferred(strip_first[0] + 300);
    check_mid_traffic();
    assert_core_reset();
    wait_clk(6);
    reg_read_expect(0, 50);
    reg_read_expect(1, 70);
    reg_read_expect(2, 16);
    reg_read_expect(3, 4);
    next_beat = strip_first[1];
    release_strip(1);
    release_core_reset();
    release_cycle = cycle;
    wait_transferred(strip_first[1]);
    if (transfer_cycle[strip_first[1]] - release_cycle > READY_AFTER_RESET)
      fail($sformatf("first beat after the reset took %0d cycles", transfer_cycle[strip_first[1]] - release_cycle));

    // Reset in mid-handshake of a commit, which must wait for the core
    wait_transferred(strip_first[1] + 200);
    write_strip_fields(2);
    check_mid_traffic();
    fork
      begin
        reg_access(1'b1, 3, strip_rows[2], ignored, 0, cycles);
      end
      begin
        wait (reg_req);
        assert_core_reset();
        repeat (60) begin
          @(negedge clk);
          if (reg_ack === 1'b1)
            fail("commit acknowledged while the core is in reset");
        end
        next_beat = strip_first[2];
        offer_limit = strip_first[2];
        release_core_reset();
      end
    join
    if (ack_rise_time < core_release_time)
      fail("commit acknowledged before the core reset ended");
    else if (ack_rise_time - core_release_time > (CORE_ACK_CYCLES + 2) * reg_period_ns)
      fail($sformatf("commit acknowledged %0.1f ns after the core reset ended", ack_rise_time - core_release_time));
    release_strip(2);
    drain(20);
    stall_read_check();
    if (stall_reads_nonzero == 0)
      fail("no stall was counted before the reset");
    reg_read_expect(0, strip_p1[2]);
    reg_read_expect(1, strip_p2[2]);
    reg_read_expect(2, strip_width[2]);
    reg_read_expect(3, strip_rows[2]);
    finish_run();
  endtask

  task automatic run_register_reset();
    logic [31:0] ignored;
    int cycles;
    watchdog_cycles = 12000;
    gap_policy = GAP_RANDOM;
    gap_percent = 10;
    load_case("register_reset");
    start_up();
    play_strips(0, 0);
    release_strip(1);

    // Reset in mid-traffic; the core keeps its set and traffic
    wait_transferred(strip_first[0] + 100);
    check_mid_traffic();
    @(negedge reg_clk);
    #1;
    reg_rst_n = 1'b0;
    wait_reg_clk(4);
    #1;
    reg_rst_n = 1'b1;
    reg_read_expect(0, 8);
    reg_read_expect(1, 96);
    reg_read_expect(2, 256);
    reg_read_expect(3, 64);
    stall_read_check();
    if (stall_reads_nonzero == 0)
      fail("no stall was counted across the register port reset");

    // Reset in mid-handshake of a commit; the next request is served
    wait_transferred(strip_first[1] + 60);
    write_fields(33, 44, 16);
    check_mid_traffic();
    fork
      begin
        reg_access(1'b1, 3, 4, ignored, 0, cycles);
      end
      begin
        wait (reg_req);
        @(negedge reg_clk);
        #0.5;
        reg_rst_n = 1'b0;
      end
    join
    if (reg_req !== 1'b0)
      fail("request left high across the reset");
    wait_reg_clk(3);
    #0.5;
    reg_rst_n = 1'b1;
    reg_write_checked(0, strip_p1[2]);
    reg_write_checked(1, strip_p2[2]);
    reg_write_checked(2, strip_width[2]);
    reg_access(1'b1, 3, strip_rows[2], ignored, 0, cycles);
    $display("commit after the abandoned one acknowledged in %0d reg_clk cycles", cycles);
    release_strip(2);
    drain(20);
    finish_run();
  endtask

  task automatic run_stall_clear_reset();
    real fractions [4] = '{0.1, 0.35, 0.6, 0.9};   // of the clk period
    logic [31:0] ignored;
    logic [31:0] value;
    int cycles;
    int cleared_count;
    int continued_count;
    longint abandoned_low;
    longint abandoned_high;
    longint continued_low;
    longint continued_high;
    longint cleared_low;
    longint cleared_high;
    bit continued;
    bit cleared;
    watchdog_cycles = 12000;
    gap_policy = GAP_RANDOM;
    gap_percent = 20;
    credit_policy = CREDIT_BURSTS;
    cleared_count = 0;
    continued_count = 0;

    // The credit-stress strips carry traffic long enough for every offset
    load_case("credit_stress");
    start_up();
    play_strips(0, strip_count - 1);

    // The port raises its request flop at the second reg_clk rise after
    // reg_req. The core takes the clear in the clk cycle that starts at the
    // second clk rise after that flop, once the request has crossed the
    // two-flop synchronizer. The reset sweeps the cycles from the first to the
    // third clk rise, so the take cycle is hit even if the crossing takes one
    // cycle more.
    for (int clk_edges = 1; clk_edges <= 3; clk_edges++) begin
      foreach (fractions[i]) begin
        // Count from a known clear
        stall_clear();
        while (stall_total - clear_high < 30)
          @(negedge clk);
        check_mid_traffic();

        // Port reset around the take cycle of a clear
        fork
          begin
            reg_access(1'b1, 4, next_random(), ignored, 0, cycles);
          end
          begin
            @(posedge reg_req);
            repeat (2) @(posedge reg_clk);
            repeat (clk_edges) @(posedge clk);
            #(fractions[i] * period_ns);
            reg_rst_n = 1'b0;
          end
        join
        abandoned_low = req_stall_low;
        if (reg_req !== 1'b0)
          fail("request left high across the reset");
        wait_reg_clk(3);
        #0.5;
        reg_rst_n = 1'b1;
        abandoned_high = stall_total;

        // The count read next is either continued or cleared inside the abandoned handshake
        reg_access(1'b0, 4, 32'd0, value, CORE_ACK_CYCLES, cycles);
        continued_low = req_stall_low - clear_high;
        continued_high = ack_stall_high - clear_low;
        cleared_low = req_stall_low - abandoned_high;
        cleared_high = ack_stall_high - abandoned_low;
        continued = longint'(value) >= continued_low && longint'(value) <= continued_high;
        cleared = longint'(value) >= cleared_low && longint'(value) <= cleared_high;
        $display("port reset %0.2f ns after clk rise %0d of the request: stall count %0d, continued %0d to %0d, cleared %0d to %0d",
                 fractions[i] * period_ns, clk_edges, value, continued_low, continued_high, cleared_low, cleared_high);
        if (!continued && !cleared)
          fail($sformatf("stall count reads %0d after the abandoned clear, neither continued nor cleared", value));
        if (cleared && !continued) begin
          cleared_count++;
          clear_low = abandoned_low;
          clear_high = abandoned_high;
        end else if (cleared) begin
          clear_high = abandoned_high;
        end else begin
          continued_count++;
        end
      end
    end
    $display("abandoned clears: %0d cleared, %0d continued, %0d either", cleared_count, continued_count,
             3 * $size(fractions) - cleared_count - continued_count);

    drain(20);
    stall_read_check();
    finish_run();
  endtask

  task automatic run_registers();
    watchdog_cycles = 20000;
    load_case("registers");
    start_up();

    // Reset values and unused addresses
    reg_read_expect(0, 8);
    reg_read_expect(1, 96);
    reg_read_expect(2, 256);
    reg_read_expect(3, 64);
    stall_read_check();
    for (int address = 5; address < 8; address++) begin
      reg_read_expect(address, 0);
      reg_write_checked(address, 32'hffff_ffff);
      reg_read_expect(address, 0);
    end
    reg_read_expect(0, 8);
    reg_read_expect(1, 96);
    reg_read_expect(2, 256);
    reg_read_expect(3, 64);

    // Writes outside the ranges; bits above each field are ignored
    reg_write_checked(0, 32'h0000_01a5);
    reg_read_expect(0, 32'ha5);
    reg_write_checked(0, 32'hffff_ff00);
    reg_read_expect(0, 0);
    reg_write_checked(1, 224);
    reg_read_expect(1, 224);
    reg_write_checked(1, 225);
    reg_read_expect(1, 224);
    reg_write_checked(1, 32'h0000_0100);
    reg_read_expect(1, 0);
    reg_write_checked(1, 32'h8000_00ff);
    reg_read_expect(1, 224);
    reg_write_checked(2, 15);
    reg_read_expect(2, 16);
    reg_write_checked(2, 0);
    reg_read_expect(2, 16);
    reg_write_checked(2, 257);
    reg_read_expect(2, 256);
    reg_write_checked(2, 32'h0000_0210);
    reg_read_expect(2, 16);
    reg_write_checked(2, 100);
    reg_read_expect(2, 100);
    reg_write_checked(3, 0);
    reg_read_expect(3, 1);
    reg_write_checked(3, 1025);
    reg_read_expect(3, 1024);
    reg_write_checked(3, 32'h0000_0801);
    reg_read_expect(3, 1);
    reg_write_checked(3, 37);
    reg_read_expect(3, 37);

    // The clamped values frame the first strip
    reg_write_checked(0, strip_p1[0]);
    reg_write_checked(1, 240);
    reg_write_checked(2, 5);
    reg_write_checked(3, 0);
    reg_read_expect(1, strip_p2[0]);
    reg_read_expect(2, strip_width[0]);
    reg_read_expect(3, strip_rows[0]);
    release_strip(0);

    // Stall count against traffic with gaps and held credits
    gap_policy = GAP_RANDOM;
    gap_percent = 20;
    credit_policy = CREDIT_RANDOM;
    write_strip_fields(1);
    wait_transferred(strip_first[0]);
    commit_strip(1);
    release_strip(1);
    wait_transferred(strip_first[1] + 100);
    stall_read_check();
    stall_read_check();
    stall_clear();
    stall_read_check();
    wait_transferred(strip_first[1] + 300);
    stall_read_check();
    stall_clear();
    wait_transferred(strip_first[1] + 450);
    stall_read_check();
    drain(20);
    stall_read_check();
    if (stall_reads_nonzero < 3)
      fail($sformatf("only %0d stall count reads were above zero", stall_reads_nonzero));
    $display("stall count reads: %0d, %0d of them above zero", stall_reads, stall_reads_nonzero);
    finish_run();
  endtask

  initial begin
    watchdog_cycles = 0;
    #0.01;
    $display("run %s, seed %0d, clk %0.3f ns, reg_clk %0.1f ns from %0.1f ns",
             test_name, seed, period_ns, reg_period_ns, reg_phase_ns);
    case (test_name)
      "workload": run_workload();
      "input_gaps": run_input_gaps();
      "credit_stress": run_credit_stress();
      "strip_flush": run_strip_flush();
      "gap_latency": run_gap_latency();
      "odd_widths": run_odd_widths();
      "parameter_change": run_parameter_change();
      "commit_boundary": run_commit_boundary();
      "core_reset": run_core_reset();
      "register_reset": run_register_reset();
      "stall_clear_reset": run_stall_clear_reset();
      "registers": run_registers();
      default: begin
        fail({"unknown run ", test_name});
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
