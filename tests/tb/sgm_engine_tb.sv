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

  string test_list;                         // sequences of the run, separated by commas
  string test_name;                         // the sequence under way
  string sequences [$];
  int sequence_errors;
  string revision;
  bit eco_revision;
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

  // Each sequence draws from the seed's own stream, as it does in a run of its own
  function automatic void seed_random();
    random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (random_state == 0)
      random_state = 1;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    test_name = test_list;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("revision=%s", revision))
      revision = "base";
    eco_revision = revision == "eco";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5;
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = -1;
    seed_random();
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
  typedef enum int {CREDIT_PROMPT, CREDIT_BURSTS, CREDIT_WRAPS, CREDIT_RANDOM, CREDIT_HELD} credit_policy_t;

  gap_policy_t gap_policy;
  int gap_percent;
  int forced_gap_beat;
  int forced_gap_cycles;
  credit_policy_t credit_policy;
  bit spurious_returns;
  bit spurious_on_issue;             // every eligible cycle with a beat issued
  int excess_return;                 // credits owed to no beat, returned with the next beat issued
  int excess_cycle;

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

  task automatic reset_bench_state();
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
    spurious_on_issue = 1'b0;
    excess_return = 0;
    excess_cycle = -1;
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
  endtask

  initial reset_bench_state();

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
      CREDIT_HELD: return 1'b0;
      default: return buffer > 0;
    endcase
  endfunction

  // ECO REVISION STATE

  typedef enum int {PAUSE_LOW, PAUSE_PULSES, PAUSE_BURSTS} pause_policy_t;
  typedef enum int {ON_TRANSFER, ON_ISSUE} pause_event_t;

  localparam int READY_RISE = 3;            // cycle after the release of rst_n with cost_ready high
  localparam int MAX_PLANS = 32;
  localparam int HISTORY = 64;
  localparam int MAX_BANK_HOLDS = 64;

  bit two_bit_credits;
  int directed_return;
  int credited_ahead;                       // beats whose credit went back before they arrived
  int returns_seen [4][2];
  int count_seen [CREDITS + 1];
  int cap_events [2];
  int credits_dropped;

  pause_policy_t pause_policy;
  int pause_percent;
  int pause_left;
  int pause_gap_left;
  bit pause_pin;
  bit pause_sampled;
  bit reset_pins_high;
  bit [7:0] ramp_pause;                     // ramp cycles with the pin forced high
  int ramp_held;
  int ramp_rise;
  int holds_pause;
  int pause_rises;
  int rises_with_transfer;
  int rises_with_issue;

  int plan_count;
  int plan_beat [MAX_PLANS];
  pause_event_t plan_event [MAX_PLANS];
  int plan_delay [MAX_PLANS];
  int plan_length [MAX_PLANS];
  int plan_start [MAX_PLANS];

  bit window_checks;
  bit ready_history [HISTORY];
  bit valid_history [HISTORY];
  bit taken_history [HISTORY];
  bit steady_history [HISTORY];
  int window_rise;
  int window_first [$];
  int window_last [$];
  int windows_by_length [9];
  int windows_skipped;

  bit bank_learn;
  bit bank_apply;
  bit bank_previous;
  bit advance_previous;
  int strip_advances;
  int bank_count;
  int bank_index;
  int bank_current;
  int bank_left;
  int bank_start [MAX_BANK_HOLDS];          // advances of the strip before the hold
  int bank_length [MAX_BANK_HOLDS];
  int bank_mode [MAX_BANK_HOLDS];           // 0 pause before, 1 pause inside, 2 none
  int bank_offset [MAX_BANK_HOLDS];
  int bank_pause [MAX_BANK_HOLDS];
  int bank_outcomes [4];

  task automatic reset_eco_state();
    two_bit_credits = 1'b0;
    directed_return = -1;
    credited_ahead = 0;
    foreach (returns_seen[i, j])
      returns_seen[i][j] = 0;
    foreach (count_seen[i])
      count_seen[i] = 0;
    cap_events = '{0, 0};
    credits_dropped = 0;
    pause_policy = PAUSE_LOW;
    pause_percent = 0;
    pause_left = 0;
    pause_gap_left = 0;
    pause_pin = 1'b0;
    pause_sampled = 1'b0;
    reset_pins_high = 1'b0;
    ramp_pause = '0;
    ramp_held = 0;
    ramp_rise = 0;
    holds_pause = 0;
    pause_rises = 0;
    rises_with_transfer = 0;
    rises_with_issue = 0;
    plan_count = 0;
    window_checks = 1'b0;
    window_rise = 0;
    foreach (windows_by_length[i])
      windows_by_length[i] = 0;
    windows_skipped = 0;
    bank_learn = 1'b0;
    bank_apply = 1'b0;
    bank_previous = 1'b0;
    advance_previous = 1'b0;
    strip_advances = 0;
    bank_count = 0;
    bank_index = 0;
    bank_current = 0;
    bank_left = 0;
    bank_outcomes = '{0, 0, 0, 0};
    window_first.delete();
    window_last.delete();
  endtask

  initial reset_eco_state();

  task automatic add_plan(input pause_event_t event_kind, input int beat, input int delay, input int length);
    if (plan_count == MAX_PLANS) begin
      fail("too many pause plans");
      return;
    end
    plan_event[plan_count] = event_kind;
    plan_beat[plan_count] = beat;
    plan_delay[plan_count] = delay;
    plan_length[plan_count] = length;
    plan_start[plan_count] = -1;
    plan_count++;
  endtask

  // Credits of the two-bit return, at most what the selector holds. A return
  // beyond that is made only where the cap of 16 takes the excess, and the
  // beats it credited early are then consumed on arrival.
  task automatic selector_returns_two_bit(input int take, input bit presenting, output int amount);
    int offer;
    if (directed_return >= 0) begin
      amount = directed_return;
      directed_return = -1;
    end else begin
      case (credit_policy)
        CREDIT_BURSTS: begin
          if (withhold_left > 0) begin
            withhold_left--;
            amount = 0;
          end else begin
            amount = 3;
            if (buffer <= 3)
              withhold_left = 3 + random_below(38);
          end
        end
        CREDIT_RANDOM: begin
          if (withhold_left > 0) begin
            withhold_left--;
            amount = 0;
          end else begin
            if (random_below(48) == 0)
              withhold_left = 4 + random_below(30);
            amount = random_below(4);
          end
        end
        CREDIT_HELD: amount = 0;
        default: amount = 3;
      endcase
    end
    if (amount > buffer)
      amount = buffer;

    if (spurious_returns && credited_ahead == 0 && amount < 3
        && ((spurious_on_issue && take == 1) || random_below(4) == 0)) begin
      offer = amount + 1 + random_below(3 - amount);
      if (credit + offer > CREDITS && offer > buffer) begin
        credited_ahead = CREDITS - (credit + buffer);
        credits_dropped += credit + offer - CREDITS;
        cap_events[take]++;
        if (credited_ahead > int'(presenting))
          fail($sformatf("selector model: %0d credits ahead with %0d beats on their way", credited_ahead,
                         int'(presenting)));
        amount = offer;
      end
    end

    returns_seen[amount][take]++;
    count_seen[credit]++;
    buffer -= amount < buffer ? amount : buffer;
  endtask

  function automatic bit pause_level(input int taken_beat, input int issued_beat);
    for (int i = 0; i < plan_count; i++) begin
      if (plan_start[i] < 0
          && ((plan_event[i] == ON_TRANSFER && taken_beat == plan_beat[i])
              || (plan_event[i] == ON_ISSUE && issued_beat == plan_beat[i])))
        plan_start[i] = cycle + plan_delay[i];
      if (plan_start[i] == cycle && pause_left < plan_length[i])
        pause_left = plan_length[i];
    end
    if (pause_left == 0) begin
      case (pause_policy)
        PAUSE_PULSES: begin
          if (!pause_pin && random_below(100) < pause_percent)
            pause_left = 1;
        end
        PAUSE_BURSTS: begin
          if (pause_gap_left > 0)
            pause_gap_left--;
          else if (random_below(100) < pause_percent) begin
            pause_left = 1 + random_below(8);
            pause_gap_left = 1 + random_below(24);
          end
        end
        default: ;
      endcase
    end
    if (pause_left > 0) begin
      pause_left--;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Rise, held cycles and first issue of a pause from cycle first to last,
  // with steady input and credit in hand
  task automatic check_pause_window(input int first, input int last);
    string ready_text;
    string taken_text;
    string valid_text;
    bit bad;
    if (!window_checks || last - first + 5 >= HISTORY)
      return;
    for (int c = first - 1; c <= last + 2; c++)
      if (!steady_history[c % HISTORY]) begin
        windows_skipped++;
        return;
      end
    bad = !ready_history[first % HISTORY] || !taken_history[first % HISTORY]
          || !valid_history[(first + 1) % HISTORY];
    for (int c = first + 1; c <= last + 1; c++)
      bad |= ready_history[c % HISTORY] || taken_history[c % HISTORY] || valid_history[(c + 1) % HISTORY];
    bad |= !ready_history[(last + 2) % HISTORY] || !taken_history[(last + 2) % HISTORY]
           || !valid_history[(last + 3) % HISTORY];
    if (bad) begin
      ready_text = "";
      taken_text = "";
      valid_text = "";
      for (int c = first - 1; c <= last + 3; c++) begin
        ready_text = {ready_text, ready_history[c % HISTORY] ? "1" : "0"};
        taken_text = {taken_text, taken_history[c % HISTORY] ? "1" : "0"};
        valid_text = {valid_text, valid_history[c % HISTORY] ? "1" : "0"};
      end
      fail($sformatf("pause high in cycles %0d to %0d: from cycle %0d cost_ready %s, beats taken %s, sum_valid %s",
                     first, last, first - 1, ready_text, taken_text, valid_text));
    end
    windows_by_length[last - first + 1 < 8 ? last - first + 1 : 8]++;
  endtask

  task automatic record_pause(input bit ready, input bit valid, input bit taken, input bit steady,
                              input bit issued);
    int slot = cycle % HISTORY;
    ready_history[slot] = ready;
    valid_history[slot] = valid;
    taken_history[slot] = taken;
    steady_history[slot] = steady;
    if (sum_pause && !pause_pin) begin
      window_rise = cycle;
      pause_rises++;
      if (taken)
        rises_with_transfer++;
      if (issued)
        rises_with_issue++;
    end
    if (!sum_pause && pause_pin) begin
      window_first.push_back(window_rise);
      window_last.push_back(cycle - 1);
    end
    if (window_last.size() > 0 && cycle == window_last[0] + 3)
      check_pause_window(window_first.pop_front(), window_last.pop_front());
    pause_pin = sum_pause;
  endtask

  // Bank holds of a strip, learned without pauses: hold i starts in the cycle
  // after the strip's bank_start[i]-th advance and lasts bank_length[i] cycles.
  task automatic learn_bank_hold(input bit hold);
    if (hold && !bank_previous) begin
      if (!advance_previous)
        fail("bank hold after a cycle without an advance");
      if (bank_count == MAX_BANK_HOLDS) begin
        fail("too many bank holds in the learned strip");
        return;
      end
      bank_start[bank_count] = strip_advances;
      bank_length[bank_count] = 0;
      bank_count++;
    end
    if (hold)
      bank_length[bank_count - 1]++;
    bank_previous = hold;
  endtask

  function automatic void plan_bank_pauses();
    for (int i = 0; i < bank_count; i++) begin
      bank_mode[i] = random_below(3);
      bank_offset[i] = bank_mode[i] == 1 ? 1 + random_below(bank_length[i]) : random_below(3);
      bank_pause[i] = 1 + random_below(bank_length[i] + 3);
      if (bank_mode[i] == 0)
        bank_outcomes[0]++;
      else if (bank_mode[i] == 1 && bank_offset[i] + bank_pause[i] <= bank_length[i])
        bank_outcomes[1]++;
      else if (bank_mode[i] == 1)
        bank_outcomes[2]++;
      else
        bank_outcomes[3]++;
    end
  endfunction

  task automatic report_eco();
    $display("credit returns (value: no beat issued / beat issued): 0: %0d/%0d, 1: %0d/%0d, 2: %0d/%0d, 3: %0d/%0d",
             returns_seen[0][0], returns_seen[0][1], returns_seen[1][0], returns_seen[1][1],
             returns_seen[2][0], returns_seen[2][1], returns_seen[3][0], returns_seen[3][1]);
    $display("returns beyond 16: %0d with no beat issued, %0d with a beat issued, %0d credits dropped",
             cap_events[0], cap_events[1], credits_dropped);
    $display("pauses: %0d rises, %0d with a cost beat taken, %0d with a sum beat issued; held cycles with beats inside %0d",
             pause_rises, rises_with_transfer, rises_with_issue, holds_pause);
    $display("pause windows checked by length 1 to 8 and more: %0d %0d %0d %0d %0d %0d %0d %0d; %0d not steady",
             windows_by_length[1], windows_by_length[2], windows_by_length[3], windows_by_length[4],
             windows_by_length[5], windows_by_length[6], windows_by_length[7], windows_by_length[8],
             windows_skipped);
  endtask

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
    int returned;
    int take;
    bit held;
    bit bank_due;
    bit steady;
    int taken_beat;
    int bank_cycle;
    int bank_trigger;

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
      if (reset_pins_high) begin
        sum_credit = 2'd3;
        sum_pause = 1'b1;
      end
      pause_sampled = 1'b0;
      pause_pin = 1'b0;
      credited_ahead = 0;
      ramp_held = 0;
      bank_left = 0;
      window_first.delete();
      window_last.delete();
    end else begin
      in_reset_cycles = 0;
      source_cycle++;
      held = eco_revision && pause_sampled;
      bank_due = bank_apply && bank_left > 0;
      bank_cycle = bank_due ? bank_length[bank_current] - bank_left + 1 : 0;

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
        if (held)
          ramp_held++;
        if (cost_ready === 1'b1) begin
          ramp = 1'b0;
          ramp_rise = ramp_cycles;
          if (eco_revision && ramp_cycles != READY_RISE + ramp_held)
            fail($sformatf("cost_ready rose %0d cycles after rst_n rose, %0d of them held, expected %0d",
                           ramp_cycles, ramp_held, READY_RISE + ramp_held));
        end
        else if (ramp_cycles >= READY_AFTER_RESET + ramp_held)
          fail($sformatf("cost_ready still low %0d cycles after rst_n rose", ramp_cycles));
      end
      if (held && cost_ready === 1'b1)
        fail("cost_ready high in a cycle held by the pause");
      if (!ramp) begin
        if (cost_ready === 1'b1 && credit < 1)
          fail("cost_ready high with no credit");
        if (cost_ready !== 1'b1 && credit >= 1 && odd_timer == 0 && !held)
          fail($sformatf("cost_ready low with %0d credits and no bank hold possible", credit));
        if (bank_apply && (cost_ready === 1'b1) != (credit >= 1 && !held && !bank_due))
          fail($sformatf("cost_ready %b with %0d credits, pause %b, bank hold %b expected (cycle %0d of hold %0d)",
                         cost_ready, credit, held, bank_due, bank_cycle, bank_current));
        if (bank_learn)
          learn_bank_hold(cost_ready !== 1'b1 && credit >= 1);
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
        else if (cost_ready !== 1'b1 && held) begin
          holds_pause++;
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

      // Steady input and bank hold positions, before the stages move
      steady = !ramp && odd_timer == 0 && credit >= 1 && holding;
      for (int i = 1; i <= STAGES; i++)
        if (stage[i] < 0)
          steady = 1'b0;
      taken_beat = transfer ? next_beat : -1;
      bank_trigger = 0;
      if (bank_left > 0)
        bank_left--;
      if (bank_due && bank_mode[bank_current] == 1 && bank_cycle == bank_offset[bank_current])
        bank_trigger = bank_pause[bank_current];
      if (advance) begin
        strip_advances++;
        if (bank_apply && bank_index < bank_count) begin
          if (bank_mode[bank_index] == 0 && strip_advances == bank_start[bank_index] - bank_offset[bank_index])
            bank_trigger = bank_pause[bank_index];
          if (strip_advances == bank_start[bank_index]) begin
            bank_left = bank_length[bank_index];
            bank_current = bank_index;
            bank_index++;
          end
        end
      end
      if (transfer && next_beat == strip_first[beat_strip[next_beat]]) begin
        strip_advances = 0;
        bank_index = 0;
        if (bank_apply)
          plan_bank_pauses();
      end
      advance_previous = advance;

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
      if (excess_return > 0 && take == 1) begin
        if (credit != CREDITS || buffer != 0 || sum_valid === 1'b1)
          fail($sformatf("excess credit returned at a count of %0d with %0d beats held by the selector",
                         credit, buffer));
        returned = excess_return;
        excess_cycle = cycle;
        excess_return = 0;
      end else if (eco_revision && two_bit_credits) begin
        selector_returns_two_bit(take, sum_valid === 1'b1, returned);
      end else begin
        returned = int'(selector_returns());
        if (returned != 0) begin
          buffer--;
        end else if (spurious_returns && credit == CREDITS && take == 0 && buffer == 0
                     && sum_valid !== 1'b1 && random_below(3) == 0) begin
          returned = 1;
          spurious_count++;
        end
      end

      // Both pins are live in the ECO revision, so base runs drive them as a
      // count and keep the pause low. The base revision does not read them.
      if (eco_revision) begin
        if (bank_trigger > pause_left)
          pause_left = bank_trigger;
        sum_credit = 2'(returned);
        sum_pause = pause_level(taken_beat, expected_valid ? expected_beat : -1);
        if (ramp && ramp_cycles < 8 && ramp_pause[ramp_cycles])
          sum_pause = 1'b1;
      end else begin
        sum_credit = {1'(random_below(2)), 1'(returned)};
        sum_pause = 1'(random_below(2));
      end
      if (cycle >= trace_from && cycle <= trace_to)
        $display("trace %0d: valid %b ready %b credit %0d flushing %b advance %b sum_valid %b return %0d, then stages %0d %0d %0d %0d %0d %0d",
                 cycle, cost_valid, cost_ready, credit, flushing, advance, sum_valid, returned,
                 stage[1], stage[2], stage[3], stage[4], stage[5], stage[6]);
      // The cap of 16 comes before the issued beat takes its credit
      takes += take;
      credit += returned;
      if (credit > CREDITS)
        credit = CREDITS;
      credit -= take;
      if (credit < 0)
        fail("credit count below zero");
      if (sum_valid === 1'b1) begin
        if (credited_ahead > 0)
          credited_ahead--;
        else
          buffer++;
      end
      if (eco_revision) begin
        record_pause(cost_ready === 1'b1, sum_valid === 1'b1, transfer, steady, expected_valid);
        pause_sampled = sum_pause && !(ramp && ramp_cycles == 1);
      end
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
    reg_ack_seen = 1'b0;
    register_reset_applied = 1'b0;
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

  task automatic reset_register_state();
    reg_checks = 1'b0;
    ack_stall_high = 0;
    req_stall_low = 0;
    ack_rise_time = 0;
    core_release_time = 0;
    clear_low = 0;
    clear_high = 0;
    stall_reads = 0;
    stall_reads_nonzero = 0;
  endtask

  initial reset_register_state();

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
    if (errors > sequence_errors)
      $display("BENCH FAIL [%s] %0d errors", test_name, errors - sequence_errors);
    else
      $display("sequence %s ended with no error", test_name);
  endtask

  // Both resets are asserted between the sequences of a run. The next
  // sequence starts from the bench's start values, with its random stream and
  // the phase of the two clocks as at time 0, so that it plays as in a run of
  // its own.
  task automatic restart_engine();
    longint clk_ps;
    longint reg_clk_ps;
    longint common_ps;
    longint now_ps;
    longint a;
    longint b;
    longint remainder;
    real now_ns;
    watchdog_cycles = 0;
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_clk(4);
    wait_reg_clk(2);

    clk_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    reg_clk_ps = longint'($rtoi(reg_period_ns * 1000.0 + 0.5));
    a = clk_ps;
    b = reg_clk_ps;
    while (b != 0) begin
      remainder = a % b;
      a = b;
      b = remainder;
    end
    common_ps = clk_ps / a * reg_clk_ps;
    now_ns = $realtime;
    now_ps = longint'($rtoi(now_ns * 1000.0 + 0.5));
    #((real'(common_ps - now_ps % common_ps) + 10.0) / 1000.0);
    reset_bench_state();
    reset_eco_state();
    reset_register_state();
    seed_random();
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

  // Core reset placements in a handshake, from the rise of reg_req
  localparam int RESET_PLACEMENTS = 53;
  localparam real RESET_STEP_NS = 2.3;
  localparam real RESET_HOLD_NS = 400.0;

  // The request rises 2 ns after a rising edge of reg_clk and rst_n falls
  // delay ns later. An access that was not acknowledged when the reset began
  // must wait for the core and be acknowledged only after rst_n rises.
  task automatic access_across_core_reset(input bit write, input int address, input logic [31:0] data,
                                          input real delay, output logic [31:0] read_data,
                                          output bit acknowledged_before, output real after_release_ns);
    realtime request_time;
    string access;
    int cycles;
    if (write)
      access = $sformatf("core reset %0.1f ns after reg_req: address %0d write", delay, address);
    else
      access = $sformatf("core reset %0.1f ns after reg_req: address %0d read", delay, address);
    @(posedge reg_clk);
    #2;
    reg_write = write;
    reg_addr = 3'(address);
    reg_wdata = data;
    reg_req = 1'b1;
    request_time = $realtime;
    acknowledged_before = 1'b0;
    fork
      begin
        #(delay);
        acknowledged_before = reg_ack === 1'b1 || ack_rise_time >= request_time;
        rst_n = 1'b0;
        clear_low = 0;
        clear_high = 0;
        #(RESET_HOLD_NS);
        release_core_reset();
      end
      begin
        cycles = 0;
        do begin
          @(negedge reg_clk);
          cycles++;
          if (cycles > 2000) begin
            fail({access, " never acknowledged"});
            break;
          end
        end while (reg_ack !== 1'b1);
        read_data = reg_rdata;
        #1;
        reg_req = 1'b0;
        reg_idle_inputs();
        do
          @(negedge reg_clk);
        while (reg_ack !== 1'b0);
      end
    join
    after_release_ns = ack_rise_time - core_release_time;
    if (!acknowledged_before) begin
      if (ack_rise_time < core_release_time)
        fail($sformatf("%s acknowledged %0.1f ns after rst_n fell, with rst_n still low",
                       access, ack_rise_time - request_time - delay));
      else if (after_release_ns > (CORE_ACK_CYCLES + 2) * reg_period_ns)
        fail($sformatf("%s acknowledged %0.1f ns after the core reset ended", access, after_release_ns));
    end
  endtask

  // The strip is sent again after every placement, so its beats are checked
  // and then cleared for the next pass.
  task automatic replay_strip(input int s);
    next_beat = strip_first[s];
    release_strip(s);
    drain(10);
    for (int b = strip_first[s]; b < strip_first[s] + strip_stored[s]; b++) begin
      if (!beat_transferred[b] || !beat_presented[b])
        fail($sformatf("beat %0d of strip %0d: transferred %b, presented %b", b - strip_first[s], s,
                       beat_transferred[b], beat_presented[b]));
      beat_transferred[b] = 1'b0;
      beat_presented[b] = 1'b0;
    end
    if (strip_offered[s] != strip_total[s] || strip_matched[s] != strip_total[s])
      fail($sformatf("strip %0d (%0d x %0d): %0d beats offered, %0d sums matched, N = %0d",
                     s, strip_width[s], strip_rows[s], strip_offered[s], strip_matched[s], strip_total[s]));
    strip_offered[s] = 0;
    strip_matched[s] = 0;
  endtask

  task automatic run_core_reset_handshake();
    localparam int STRIP = 2;
    logic [31:0] value;
    logic [31:0] ignored;
    bit acknowledged_first;
    real after_ns;
    real delay;
    longint stalls_before;
    longint stalls_after;
    int reads_waited;
    int commits_waited;
    int errors_before;
    watchdog_cycles = 50000;
    gap_policy = GAP_RANDOM;
    gap_percent = 10;
    reads_waited = 0;
    commits_waited = 0;

    // Strip 2 of the case is 16 x 8 with P1 20 and P2 60, so a lost commit
    // frames it with the reset set and its sums fail.
    load_case("core_reset");
    start_up();
    write_strip_fields(STRIP);

    // Stall-count reads, each after a strip with input gaps. Each sweep ends
    // at its first failing placement, so that the other sweep still runs.
    errors_before = errors;
    for (int placement = 0; placement < RESET_PLACEMENTS && errors == errors_before; placement++) begin
      delay = placement * RESET_STEP_NS;
      commit_strip(STRIP);
      replay_strip(STRIP);
      stalls_before = stall_total;
      if (stalls_before == 0)
        fail("no stall counted before the stall-count read");
      access_across_core_reset(1'b0, 4, 32'd0, delay, value, acknowledged_first, after_ns);
      if (acknowledged_first) begin
        if (longint'(value) != stalls_before)
          fail($sformatf("stall count read before the reset gives %0d, expected %0d", value, stalls_before));
        $display("core reset %5.1f ns after reg_req: stall count %0d read before it", delay, value);
      end else begin
        reads_waited++;
        stalls_after = ack_rise_time > core_release_time ? ack_stall_high : 0;
        if (longint'(value) > stalls_after)
          fail($sformatf("stall count read across the reset gives %0d, %0d counted after the reset and %0d before it",
                         value, stalls_after, stalls_before));
        if (after_ns >= 0)
          $display("core reset %5.1f ns after reg_req: stall count %0d read %0.1f ns after rst_n rose, %0d before the reset",
                   delay, value, after_ns, stalls_before);
      end
    end

    // Commits of the set, each followed by the strip that it frames. A commit
    // acknowledged before the reset is undone by it and is made again.
    errors_before = errors;
    for (int placement = 0; placement < RESET_PLACEMENTS && errors == errors_before; placement++) begin
      delay = placement * RESET_STEP_NS;
      access_across_core_reset(1'b1, 3, strip_rows[STRIP], delay, ignored, acknowledged_first, after_ns);
      if (acknowledged_first) begin
        $display("core reset %5.1f ns after reg_req: commit acknowledged before it", delay);
        commit_strip(STRIP);
      end else begin
        commits_waited++;
        if (after_ns >= 0)
          $display("core reset %5.1f ns after reg_req: commit acknowledged %0.1f ns after rst_n rose", delay, after_ns);
      end
      replay_strip(STRIP);
    end

    // The sweep must meet handshakes on both sides of the acknowledge
    $display("placements waiting for the core: %0d stall-count reads and %0d commits of %0d each",
             reads_waited, commits_waited, RESET_PLACEMENTS);
    if (errors == sequence_errors
        && (reads_waited == 0 || reads_waited == RESET_PLACEMENTS
            || commits_waited == 0 || commits_waited == RESET_PLACEMENTS))
      fail("the reset placements do not span the acknowledge");
    finish_run();
  endtask

  // After a core reset the count is 16 and the selector holds nothing. A
  // credit returned with the first beat issued is owed to no beat, so exactly
  // 16 beats may follow before cost_ready stays low.
  task automatic run_credit_excess();
    localparam int HOLD_CYCLES = 40;
    int amount;
    int presented;
    int ready_high;
    int window;
    watchdog_cycles = 6000;
    two_bit_credits = eco_revision;
    load_case("parameter_change");
    start_up();
    for (int s = 0; s < strip_count; s++) begin
      amount = eco_revision ? s + 1 : 1;
      if (s > 0) begin
        assert_core_reset();
        wait_clk(4);
        release_core_reset();
      end
      credit_policy = CREDIT_HELD;
      write_strip_fields(s);
      commit_strip(s);
      wait_clk(8);
      excess_return = amount;
      release_strip(s);
      do begin
        @(negedge clk);
        #1;
      end while (excess_return != 0);

      // Beats presented from the excess return on, then a hold without credits
      presented = 0;
      ready_high = 0;
      window = 0;
      while (window < HOLD_CYCLES) begin
        @(negedge clk);
        #1;
        if (sum_valid === 1'b1)
          presented++;
        if (presented >= CREDITS) begin
          window++;
          if (cost_ready === 1'b1)
            ready_high++;
        end
        if (cycle > excess_cycle + CREDITS + LATENCY + HOLD_CYCLES + 20)
          break;
      end
      $display("strip %0d: return of %0d at a count of 16 in cycle %0d with a beat issued, none after it: %0d beats presented, cost_ready high in %0d of %0d cycles after the sixteenth",
               s, amount, excess_cycle, presented, ready_high, window);
      if (presented != CREDITS)
        fail($sformatf("%0d beats presented on 16 credits", presented));
      if (ready_high != 0)
        fail($sformatf("cost_ready high in %0d cycles with the credits spent", ready_high));

      credit_policy = CREDIT_PROMPT;
      drain(10);
      check_strip_beats(s);
    end
    finish_run();
  endtask

  // ECO RUNS

  task automatic start_eco_run();
    if (!eco_revision) begin
      fail({test_name, " needs +revision=eco"});
      $display("BENCH FAIL");
      $finish;
    end
    two_bit_credits = 1'b1;
  endtask

  task automatic wait_ramp();
    do
      @(negedge clk);
    while (ramp || !rst_n);
  endtask

  task automatic run_eco_credits();
    int missing;
    watchdog_cycles = 30000;
    start_eco_run();
    credit_policy = CREDIT_RANDOM;
    spurious_returns = 1'b1;
    gap_policy = GAP_RANDOM;
    gap_percent = 5;
    load_case("credit_stress");
    start_up();
    play_strips(0, 0);

    // Long withholds, then three credits a cycle until the selector is empty
    wait_transferred(strip_first[0] + 500);
    credit_policy = CREDIT_BURSTS;
    play_strips(1, 1);

    // Prompt returns keep the count near 16, where the cap acts. A cycle
    // that issues a beat there always offers an early return, because the
    // random offers alone can miss the cap with a beat issued.
    wait_transferred(strip_first[1] + 100);
    credit_policy = CREDIT_PROMPT;
    spurious_on_issue = 1'b1;
    drain(40);

    missing = 0;
    foreach (returns_seen[i, j])
      if (returns_seen[i][j] == 0)
        missing++;
    if (missing != 0)
      fail($sformatf("%0d pairs of credit value and issue never met", missing));
    foreach (count_seen[i])
      if (count_seen[i] == 0)
        fail($sformatf("the credit count never stood at %0d", i));
    if (cap_events[0] == 0 || cap_events[1] == 0)
      fail("no return beyond 16 with and without a beat issued");
    if (holds_credit == 0 || max_buffer != CREDITS)
      fail($sformatf("credits never ran out (%0d credit holds, largest buffer %0d)", holds_credit, max_buffer));
    report_eco();
    finish_run();
  endtask

  // Count 0 with the input offered: the pin rises in cycle n for length cycles
  // and amount credits return in cycle n + delay.
  task automatic pause_at_empty_count(input int length, input int delay, input int amount);
    int rise;
    int expected;
    int seen;
    credit_policy = CREDIT_HELD;
    while (!(credit == 0 && cost_ready !== 1'b1 && holding && pause_left == 0))
      @(negedge clk);
    wait_clk(3);
    @(negedge clk);
    #1;
    pause_left = length;
    rise = cycle + 1;
    if (delay == 0)
      directed_return = amount;
    expected = rise + (length > delay ? length : delay) + 1;
    seen = -1;
    while (cycle < expected + 2) begin
      @(negedge clk);
      #1;
      if (cycle == rise + delay - 1 && delay > 0)
        directed_return = amount;
      if (seen < 0 && cost_ready === 1'b1)
        seen = cycle;
    end
    $display("count 0, pause of %0d from cycle %0d, %0d credits returned in cycle %0d: cost_ready rose in cycle %0d, expected %0d",
             length, rise, amount, rise + delay, seen, expected);
    if (seen != expected)
      fail($sformatf("cost_ready rose in cycle %0d, expected %0d", seen, expected));
  endtask

  task automatic run_eco_pause_steady();
    int first;
    watchdog_cycles = 20000;
    start_eco_run();
    credit_policy = CREDIT_PROMPT;
    window_checks = 1'b1;
    load_case("credit_stress");
    first = strip_first[0];

    // Rise, held cycles and fall, one length at a time
    for (int length = 1; length <= 8; length++)
      add_plan(ON_TRANSFER, first + 40 + 60 * length, 0, length);

    // Pulses two cycles apart, a pause rising as a sum beat is issued, and a gap of one cycle
    add_plan(ON_TRANSFER, first + 560, 0, 1);
    add_plan(ON_TRANSFER, first + 560, 2, 1);
    add_plan(ON_TRANSFER, first + 600, 0, 1);
    add_plan(ON_TRANSFER, first + 600, 2, 1);
    add_plan(ON_TRANSFER, first + 600, 4, 1);
    add_plan(ON_ISSUE, first + 640, 0, 3);
    add_plan(ON_TRANSFER, first + 680, 0, 2);
    add_plan(ON_TRANSFER, first + 680, 3, 2);
    start_up();
    play_strips(0, 0);

    // Pause and credits at an empty count
    wait_transferred(first + 720);
    pause_at_empty_count(1, 0, 1);
    pause_at_empty_count(3, 0, 1);
    pause_at_empty_count(2, 0, 3);
    pause_at_empty_count(0, 0, 2);
    pause_at_empty_count(4, 2, 1);
    pause_at_empty_count(2, 5, 1);
    pause_at_empty_count(1, 1, 3);
    credit_policy = CREDIT_PROMPT;
    play_strips(1, 1);
    drain(20);

    for (int length = 1; length <= 8; length++)
      if (windows_by_length[length] == 0)
        fail($sformatf("no pause of %0d cycles checked", length));
    stall_read_check();
    report_eco();
    finish_run();
  endtask

  task automatic run_eco_pause_boundary();
    int last [MAX_STRIPS];
    watchdog_cycles = 8000;
    start_eco_run();
    credit_policy = CREDIT_PROMPT;
    load_case("pause_boundary");
    for (int s = 0; s < strip_count; s++)
      last[s] = strip_first[s] + strip_stored[s] - 1;

    // Strips 0 and 1 flush alone: a pause inside the flush, and one rising as the last beat is taken
    add_plan(ON_TRANSFER, last[0], 2, 3);
    add_plan(ON_TRANSFER, last[0], 7, 1);
    add_plan(ON_TRANSFER, last[1], 0, 3);

    // Back to back from strip 2 on
    add_plan(ON_TRANSFER, last[2], 0, 1);
    add_plan(ON_TRANSFER, strip_first[3], 0, 2);
    add_plan(ON_TRANSFER, last[3], 2, 2);
    add_plan(ON_TRANSFER, last[4], 0, 1);
    add_plan(ON_TRANSFER, last[4], 2, 1);
    add_plan(ON_ISSUE, last[5], 0, 2);
    add_plan(ON_TRANSFER, strip_first[6], 1, 1);
    add_plan(ON_TRANSFER, last[6] - 2, 0, 8);
    add_plan(ON_TRANSFER, last[7], 5, 2);

    start_up();
    play_strips(0, 0);
    drain(10);
    play_strips(1, 1);
    drain(10);

    // The first beat of strip 4 comes four cycles late, so strip 3 flushes under a pause
    forced_gap_beat = strip_first[4];
    forced_gap_cycles = 4;
    play_strips(2, strip_count - 1);
    drain(10);

    // A pause with the pipeline empty is no stall
    @(negedge clk);
    #1;
    pause_left = 3;
    wait_clk(8);

    for (int s = 0; s < strip_count; s++)
      check_strip_beats(s);
    if (flush_bubbles == 0 || holds_pause == 0)
      fail($sformatf("%0d flush bubbles, %0d held cycles", flush_bubbles, holds_pause));
    for (int i = 0; i < plan_count; i++)
      if (plan_start[i] < 0)
        fail($sformatf("pause plan %0d on beat %0d never started", i, plan_beat[i]));
    stall_read_check();
    report_eco();
    finish_run();
  endtask

  task automatic run_eco_pause_bank_hold();
    watchdog_cycles = 20000;
    start_eco_run();
    credit_policy = CREDIT_PROMPT;
    load_case("pause_bank_hold");
    start_up();
    play_strips(0, 0);
    drain(10);

    // The strips are alike and each starts on an empty pipeline, so they hold
    // on banks after the same advances
    bank_count = 0;
    bank_learn = 1'b1;
    play_strips(1, 1);
    drain(10);
    bank_learn = 1'b0;
    $display("strip 1 holds on banks %0d times:", bank_count);
    for (int i = 0; i < bank_count; i++)
      $display("  after advance %0d for %0d cycles", bank_start[i], bank_length[i]);
    if (bank_count < 4)
      fail($sformatf("%0d bank holds learned", bank_count));

    bank_apply = 1'b1;
    for (int s = 2; s < strip_count; s++) begin
      play_strips(s, s);
      drain(10);
    end
    bank_apply = 1'b0;

    $display("bank holds with a pause before them %0d, ending inside them %0d, outlasting them %0d, without a pause %0d",
             bank_outcomes[0], bank_outcomes[1], bank_outcomes[2], bank_outcomes[3]);
    foreach (bank_outcomes[i])
      if (bank_outcomes[i] == 0)
        fail("a kind of pause against a bank hold was never drawn");
    for (int s = 0; s < strip_count; s++)
      check_strip_beats(s);
    stall_read_check();
    report_eco();
    finish_run();
  endtask

  task automatic run_eco_pause_random();
    watchdog_cycles = 40000;
    start_eco_run();
    credit_policy = CREDIT_PROMPT;
    pause_policy = PAUSE_PULSES;
    pause_percent = 10;
    window_checks = 1'b1;
    load_case("input_gaps");
    start_up();
    play_strips(0, 0);

    // Bursts of pause with two-bit credits, input gaps and returns beyond 16
    wait_transferred(strip_first[0] + strip_stored[0] - 1);
    if (windows_by_length[1] < 100)
      fail($sformatf("only %0d one-cycle pauses checked with steady input", windows_by_length[1]));
    window_checks = 1'b0;
    pause_policy = PAUSE_BURSTS;
    pause_percent = 8;
    credit_policy = CREDIT_RANDOM;
    spurious_returns = 1'b1;
    gap_policy = GAP_RANDOM;
    gap_percent = 10;
    play_strips(1, 1);

    // Core reset in mid-traffic with both pins high in reset and in the first cycle after it
    wait_transferred(strip_first[1] + 900);
    check_mid_traffic();
    pause_policy = PAUSE_LOW;
    reset_pins_high = 1'b1;
    ramp_pause = 8'b0000_0010;
    assert_core_reset();
    wait_clk(5);
    next_beat = strip_first[2];
    offer_limit = strip_first[2];
    release_core_reset();
    wait_ramp();
    $display("pins high up to the second edge after the reset: cost_ready rose %0d cycles after rst_n", ramp_rise);
    reset_pins_high = 1'b0;

    // A pause at the first edge after the core leaves reset delays it by one cycle
    assert_core_reset();
    wait_clk(3);
    ramp_pause = 8'b0000_0100;
    release_core_reset();
    wait_ramp();
    $display("pause at the third edge after the reset: cost_ready rose %0d cycles after rst_n", ramp_rise);
    if (ramp_rise != READY_RISE + 1)
      fail($sformatf("cost_ready rose %0d cycles after rst_n, expected %0d", ramp_rise, READY_RISE + 1));
    ramp_pause = '0;

    // The count is 16 again, which the first withheld burst shows
    pause_policy = PAUSE_BURSTS;
    credit_policy = CREDIT_BURSTS;
    write_strip_fields(2);
    commit_strip(2);
    release_strip(2);
    drain(40);
    stall_read_check();
    if (cap_events[0] + cap_events[1] == 0 || holds_pause == 0 || holds_credit == 0)
      fail("the random part met no return beyond 16, pause hold or credit hold");
    report_eco();
    finish_run();
  endtask

  initial begin
    watchdog_cycles = 0;
    #0.01;
    begin
      int start = 0;
      for (int i = 0; i <= test_list.len(); i++)
        if (i == test_list.len() || test_list[i] == ",") begin
          sequences.push_back(test_list.substr(start, i - 1));
          start = i + 1;
        end
    end
    if (revision != "base" && revision != "eco") begin
      fail({"unknown revision ", revision});
      $display("BENCH FAIL");
      $finish;
    end
    foreach (sequences[index]) begin
      if (index > 0)
        restart_engine();
      test_name = sequences[index];
      sequence_errors = errors;
      $display("run %s, seed %0d, clk %0.3f ns, reg_clk %0.1f ns from %0.1f ns",
               test_name, seed, period_ns, reg_period_ns, reg_phase_ns);
      if (eco_revision)
        $display("ECO revision: sum_credit returns 0 to 3 credits, sum_pause holds the next cycle");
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
        "core_reset_handshake": run_core_reset_handshake();
        "credit_excess": run_credit_excess();
        "eco_credits": run_eco_credits();
        "eco_pause_steady": run_eco_pause_steady();
        "eco_pause_boundary": run_eco_pause_boundary();
        "eco_pause_bank_hold": run_eco_pause_bank_hold();
        "eco_pause_random": run_eco_pause_random();
        default: begin
          fail({"unknown run ", test_name});
          $display("BENCH FAIL");
          $finish;
        end
      endcase
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL [%s] %0d errors", test_list, errors);
    $finish;
  end

endmodule
