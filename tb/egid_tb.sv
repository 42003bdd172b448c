// egid top testbench

module egid_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // limits from the specification
  localparam int LATENCY_LIMIT = 410;
  localparam int EVENT_CYCLES_LIMIT = 384;
  // reset edges at the ports, counted in rising edges after rst_n changes
  localparam int READY_FALL_EDGES = 3;
  localparam int CANDIDATE_QUIET_EDGES = 5;
  localparam int READY_RISE_EDGES = 6;
  localparam int MIN_PULSE_CYCLES = 2;
  localparam int FULL_TRACKS = 128;
  localparam int FULL_CLUSTERS = 24;

  // bench settings
  localparam int INITIAL_RESET_CYCLES = 12;
  localparam int WATCHDOG_CYCLES = 4000;
  localparam int DRAIN_CYCLES = 600;
  localparam int MAX_REPORTS = 25;
  localparam int MAX_FAILURES = 500;

  localparam int TRK = 0;
  localparam int CLU = 1;

  typedef enum int {
    PHASE_INITIAL,
    PHASE_RECOVER,
    PHASE_RUN,
    PHASE_RESET
  } phase_t;

  typedef struct packed {
    logic [63:0] data;
    int pace;
    int group;
    int segment;
    int offer;
  } word_t;

  typedef struct packed {
    logic [63:0] data;
    logic last;
    int segment;
    int line;
  } expect_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic trk_valid = 1'b0;
  logic [63:0] trk_data = '0;
  logic trk_ready;
  logic clu_valid = 1'b0;
  logic [63:0] clu_data = '0;
  logic clu_ready;
  logic cand_valid;
  logic [63:0] cand_data;
  logic cand_last;
  logic [255:0] pass_in = '0;
  logic [255:0] pass_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  egid dut (
    .clk(clk),
    .rst_n(rst_n),
    .trk_valid(trk_valid),
    .trk_ready(trk_ready),
    .trk_data(trk_data),
    .clu_valid(clu_valid),
    .clu_ready(clu_ready),
    .clu_data(clu_data),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .cand_last(cand_last),
    .pass_in(pass_in),
    .pass_out(pass_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "default";
  string case_path = "";
  real period_ns = 0.96;
  int seed = 1;
  int spread = 0;
  int stall_pct = 0;
  bit paced = 1'b1;
  bit verbose = 1'b0;
  bit cut_reset = 1'b0;
  bit cut_now = 1'b0;
  int forced_pulse = 0;
  int short_pulses = 0;

  // case contents
  word_t words[2][$];
  expect_t expected[$];
  int first_header[2][int];
  int segment_end[2][int];
  int expect_end[int];
  int reset_count = 0;

  // progress
  phase_t phase = PHASE_INITIAL;
  int tick = 0;
  int cycle = 0;
  bit started = 1'b0;
  int segment = 0;
  int position[2] = '{0, 0};
  int expect_position = 0;
  int fall_edges = 0;
  int high_cycles = 0;
  int pulse_cycles = 0;
  int reset_delay = -1;
  bit header_due[2] = '{1'b0, 1'b0};
  bit ready_seen[2] = '{1'b0, 1'b0};
  bit drove_word[2] = '{1'b0, 1'b0};
  bit ready_before[2] = '{1'b0, 1'b0};
  int idle_cycles = 0;
  int drain_cycles = 0;

  // observations
  logic [255:0] pass_history[2];
  logic [63:0] held_cand;
  bit cand_armed = 1'b0;
  int transfers[2] = '{0, 0};
  int candidates_seen = 0;
  int events_done = 0;

  // event tracking for the figures
  bit event_open[2] = '{1'b0, 1'b0};
  int event_bx[2] = '{0, 0};
  int event_left[2] = '{0, 0};
  int last_word_cycle[2][int];
  int header_count[2][int];
  int worst_latency = -1;
  int latency_events = 0;
  bit previous_full = 1'b0;
  int previous_last_cycle = 0;
  int worst_interval = -1;
  int interval_count = 0;

  // check counts
  int checks_passed = 0;
  int checks_failed = 0;

  logic [63:0] random_state = 64'h9e3779b97f4a7c15;

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % 64'(limit));
  endfunction

  function automatic string describe(logic [63:0] word);
    return $sformatf("bx %0d cluster %0d track %0d score %0d energy %0d lost_trk %0d lost_clu %0d flags %b%b%b%b%b%b",
                     word[63:52], word[51:47], word[46:40], $signed(word[39:28]), word[27:14], word[13:10],
                     word[9:6], word[5], word[4], word[3], word[2], word[1], word[0]);
  endfunction

  function automatic void fail(string message);
    checks_failed++;
    if (checks_failed <= MAX_REPORTS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (checks_failed == MAX_REPORTS + 1) begin
      $display("further errors are not printed");
    end
  endfunction

  function automatic void check(bit condition, string message);
    if (condition) begin
      checks_passed++;
    end else begin
      fail(message);
    end
  endfunction

  // Parse helpers
  function automatic logic [63:0] parse_hex(string text, output bit ok);
    logic [63:0] value = '0;
    ok = text.len() > 0 && text.len() <= 16;
    for (int i = 0; i < text.len(); i++) begin
      int c = int'(text.getc(i));
      int digit = 0;
      if (c >= "0" && c <= "9") begin
        digit = c - 48;
      end else if (c >= "a" && c <= "f") begin
        digit = c - 87;
      end else if (c >= "A" && c <= "F") begin
        digit = c - 55;
      end else begin
        ok = 1'b0;
      end
      value = (value << 4) | 64'(unsigned'(digit));
    end
    return value;
  endfunction

  function automatic int parse_decimal(string text, output bit ok);
    int value = 0;
    ok = text.len() > 0;
    for (int i = 0; i < text.len(); i++) begin
      int c = int'(text.getc(i));
      if (c >= "0" && c <= "9") begin
        value = value * 10 + (c - "0");
      end else begin
        ok = 1'b0;
      end
    end
    return value;
  endfunction

  string tokens[$];

  function automatic void split_line(string line);
    string token = "";
    tokens.delete();
    for (int i = 0; i < line.len(); i++) begin
      byte c = line.getc(i);
      if (c == "#") begin
        break;
      end
      if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
        if (token.len() > 0) begin
          tokens.push_back(token);
        end
        token = "";
      end else begin
        token = {token, string'(c)};
      end
    end
    if (token.len() > 0) begin
      tokens.push_back(token);
    end
  endfunction

  // Read the case file
  function automatic bit read_case();
    int fd;
    int line_number = 0;
    int pace = 0;
    int group = 0;
    string line;
    fd = $fopen(case_path, "r");
    if (fd == 0) begin
      $display("ERROR: cannot open case file '%s'", case_path);
      return 1'b0;
    end
    while (!$feof(fd)) begin
      bit ok = 1'b1;
      bit ok2 = 1'b1;
      line = "";
      if ($fgets(line, fd) == 0) begin
        break;
      end
      line_number++;
      split_line(line);
      if (tokens.size() == 0) begin
        continue;
      end
      case (tokens[0])
        "P": begin
          ok = tokens.size() == 2;
          if (ok) begin
            pace = parse_decimal(tokens[1], ok);
            group++;
          end
        end
        "T", "C": begin
          word_t entry;
          int stream = tokens[0] == "T" ? TRK : CLU;
          ok = tokens.size() == 2;
          if (ok) begin
            entry.data = parse_hex(tokens[1], ok);
            entry.pace = pace;
            entry.group = group;
            entry.segment = reset_count;
            entry.offer = pace;
            if (reset_count > 0 && !first_header[stream].exists(reset_count) && entry.data[63:62] inside {2'b01, 2'b10}) begin
              first_header[stream][reset_count] = words[stream].size();
            end
            words[stream].push_back(entry);
          end
        end
        "R": begin
          ok = tokens.size() == 1;
          segment_end[TRK][reset_count] = words[TRK].size();
          segment_end[CLU][reset_count] = words[CLU].size();
          expect_end[reset_count] = expected.size();
          reset_count++;
        end
        "E": begin
          expect_t entry;
          int last_flag;
          ok = tokens.size() == 3;
          if (ok) begin
            entry.data = parse_hex(tokens[1], ok);
            last_flag = parse_decimal(tokens[2], ok2);
            ok = ok && ok2 && last_flag <= 1;
            entry.last = last_flag[0];
            entry.segment = reset_count;
            entry.line = line_number;
            expected.push_back(entry);
          end
        end
        default: begin
          ok = 1'b0;
        end
      endcase
      if (!ok) begin
        $display("ERROR: %s line %0d cannot be read: %s", case_path, line_number, line);
        $fclose(fd);
        return 1'b0;
      end
    end
    $fclose(fd);
    segment_end[TRK][reset_count] = words[TRK].size();
    segment_end[CLU][reset_count] = words[CLU].size();
    expect_end[reset_count] = expected.size();
    return 1'b1;
  endfunction

  // Spread each paced group of words over the spread window
  function automatic void spread_words();
    for (int stream = 0; stream < 2; stream++) begin
      int first = 0;
      while (first < words[stream].size()) begin
        int last = first;
        int count;
        int chosen = 0;
        while (last + 1 < words[stream].size() && words[stream][last + 1].group == words[stream][first].group
               && words[stream][last + 1].segment == words[stream][first].segment) begin
          last++;
        end
        count = last - first + 1;
        if (count <= spread) begin
          for (int offset = 0; offset < spread && chosen < count; offset++) begin
            if (random_below(spread - offset) < count - chosen) begin
              words[stream][first + chosen].offer = words[stream][first].pace + offset;
              chosen++;
            end
          end
        end
        first = last + 1;
      end
    end
  endfunction

  // Stop a run that cannot start
  task automatic abort_run(string message);
    $display("ERROR: %s", message);
`ifndef VERILATOR
    $error("%s", message);
`endif
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic real read_period();
    real value;
    if (!$value$plusargs("period_ns=%f", value) || value <= 0.0) begin
      value = 0.96;
    end
    return value;
  endfunction

  // Clock, with the period read here so that the first edge already uses it
  initial begin
    period_ns = read_period();
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    period_ns = read_period();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (test_name == "workload") begin
      spread = 200;
    end
    if (test_name.len() >= 5 && test_name.substr(0, 4) == "stall") begin
      stall_pct = 30;
    end
    void'($value$plusargs("spread=%d", spread));
    void'($value$plusargs("stall=%d", stall_pct));
    verbose = $test$plusargs("verbose");
    cut_reset = $test$plusargs("cut");
    void'($value$plusargs("pulse=%d", forced_pulse));
    if ($test$plusargs("nopace")) begin
      paced = 1'b0;
    end
    random_state = random_state ^ (64'(seed) * 64'hbf58476d1ce4e5b9);
    void'(next_random());
    if (!$value$plusargs("case=%s", case_path)) begin
      abort_run("no case file, give +case=tests/cases/top_NAME.txt");
    end
    if (!read_case()) begin
      abort_run("the case file cannot be used");
    end
    if (spread > 0 && paced) begin
      spread_words();
    end
    $display("%s: case %s, %0d track words, %0d cluster words, %0d candidates, %0d resets, period %0.3f ns, seed %0d",
             test_name, case_path, words[TRK].size(), words[CLU].size(), expected.size(), reset_count, period_ns, seed);
    $display("%s: spread %0d, stall %0d%%, paced %0d", test_name, spread, stall_pct, paced);
  end

  // Finish the run
  task automatic finish_run(string reason);
    $display("%s: %s after %0d cycles", test_name, reason, cycle);
    $display("%s: %0d track and %0d cluster words transferred, %0d of %0d candidates seen, %0d events complete",
             test_name, transfers[TRK], transfers[CLU], candidates_seen, expected.size(), events_done);
    if (test_name == "workload") begin
      if (latency_events > 0) begin
        $display("FIGURE event_latency_cycles %0d", worst_latency);
        check(worst_latency <= LATENCY_LIMIT,
              $sformatf("worst event latency %0d cycles is over %0d", worst_latency, LATENCY_LIMIT));
      end else begin
        fail("no event latency was measured");
      end
    end
    if (test_name == "backtoback") begin
      if (interval_count > 0) begin
        $display("FIGURE event_cycles %0d", worst_interval);
        check(worst_interval <= EVENT_CYCLES_LIMIT,
              $sformatf("full events left every %0d cycles, more than %0d", worst_interval, EVENT_CYCLES_LIMIT));
      end else begin
        fail("no two consecutive full events were seen");
      end
    end
    $display("%s: %0d checks passed, %0d failed", test_name, checks_passed, checks_failed);
    if (checks_failed == 0) begin
      $display("BENCH PASS");
    end else begin
`ifndef VERILATOR
      $error("%0d checks failed", checks_failed);
`endif
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Account for one transferred word
  function automatic void note_transfer(int stream, logic [63:0] data, int when);
    int bx = int'(data[43:32]);
    transfers[stream]++;
    case (data[63:62])
      2'b01: begin
        event_open[stream] = 1'b1;
        event_bx[stream] = bx;
        event_left[stream] = int'(data[7:0]);
        last_word_cycle[stream][bx] = when;
        header_count[stream][bx] = int'(data[7:0]);
      end
      2'b10: begin
        event_open[stream] = 1'b0;
      end
      2'b00: begin
        if (event_open[stream] && event_left[stream] > 0) begin
          event_left[stream]--;
          last_word_cycle[stream][event_bx[stream]] = when;
        end
      end
      default: begin
      end
    endcase
  endfunction

  // Drop the bench's view of events at a reset
  function automatic void forget_events();
    event_open = '{1'b0, 1'b0};
    last_word_cycle[TRK].delete();
    last_word_cycle[CLU].delete();
    header_count[TRK].delete();
    header_count[CLU].delete();
    previous_full = 1'b0;
    cand_armed = 1'b0;
  endfunction

  // Measure an event that has given its last candidate
  function automatic void note_event_end(logic [63:0] data);
    int bx = int'(data[63:52]);
    bit full;
    events_done++;
    if (last_word_cycle[TRK].exists(bx) && last_word_cycle[CLU].exists(bx)) begin
      int last_input = last_word_cycle[TRK][bx] > last_word_cycle[CLU][bx] ? last_word_cycle[TRK][bx] : last_word_cycle[CLU][bx];
      int latency = cycle - last_input;
      latency_events++;
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      $display("cycle %0d: event bx %0d done, %0d candidates so far, latency %0d", cycle, bx, candidates_seen, latency);
    end else begin
      $display("cycle %0d: event bx %0d done, %0d candidates so far", cycle, bx, candidates_seen);
    end
    full = header_count[TRK].exists(bx) && header_count[CLU].exists(bx)
           && header_count[TRK][bx] >= FULL_TRACKS && header_count[CLU][bx] >= FULL_CLUSTERS;
    if (full && previous_full) begin
      int interval = cycle - previous_last_cycle;
      interval_count++;
      if (interval > worst_interval) begin
        worst_interval = interval;
      end
    end
    previous_full = full;
    previous_last_cycle = cycle;
  endfunction

  // Compare one candidate with the case; until A4 of a reset the cut segment's candidates may still leave
  function automatic void check_candidate();
    bit allowed;
    candidates_seen++;
    if (verbose) begin
      $display("cycle %0d: candidate %h last %b", cycle, cand_data, cand_last);
    end
    allowed = phase == PHASE_RUN && expect_position < expect_end[segment];
    if (in_reset() && segment > 0 && fall_edges < CANDIDATE_QUIET_EDGES && expect_position < expect_end[segment - 1]) begin
      allowed = 1'b1;
    end
    if (!allowed) begin
      fail($sformatf("unexpected candidate %h last %b (%s)", cand_data, cand_last, describe(cand_data)));
    end else begin
      expect_t entry = expected[expect_position];
      if (cand_data === entry.data && cand_last === entry.last) begin
        checks_passed++;
      end else begin
        fail($sformatf("candidate %0d (case line %0d): got %h last %b, expected %h last %b\n    got      %s\n    expected %s",
                       expect_position, entry.line, cand_data, cand_last, entry.data, entry.last,
                       describe(cand_data), describe(entry.data)));
      end
      expect_position++;
    end
    if (cand_last === 1'b1) begin
      note_event_end(cand_data);
    end
    held_cand = cand_data;
    cand_armed = 1'b1;

    // Cut runs reset in the middle of the last event before a reset point, with pairs still in the tiles.
    if (cut_reset && phase == PHASE_RUN && can_cut() && random_below(2) == 0) begin
      cut_now = 1'b1;
    end
  endfunction

  // Choose the word offered on one stream in this cycle
  function automatic bit choose_word(int stream, bit ready_now, output logic [63:0] data);
    word_t entry;
    data = next_random();
    if (position[stream] >= words[stream].size()) begin
      return 1'b0;
    end
    entry = words[stream][position[stream]];

    // Offer the words that a cut reset left behind only until ready falls, then skip them.
    if (entry.segment < segment) begin
      if (in_reset() && fall_edges < READY_FALL_EDGES && ready_now) begin
        data = entry.data;
        return 1'b1;
      end
      position[stream] = segment_end[stream][entry.segment];
      if (position[stream] >= words[stream].size()) begin
        return 1'b0;
      end
      entry = words[stream][position[stream]];
    end
    if (entry.segment > segment) begin
      return 1'b0;
    end

    // Offer the words before the first header only until ready falls in a reset, then skip them.
    if (entry.segment > 0 && header_due[stream]) begin
      int header = first_header[stream].exists(entry.segment) ? first_header[stream][entry.segment]
                                                                : segment_end[stream][entry.segment];
      if (position[stream] < header) begin
        if (in_reset() && fall_edges < READY_FALL_EDGES && ready_now) begin
          data = entry.data;
          return 1'b1;
        end
        position[stream] = header;
        if (position[stream] >= segment_end[stream][entry.segment]) begin
          header_due[stream] = 1'b0;
          return 1'b0;
        end
      end

      // Present the header from the cycle ready is low after the reset, so it meets the first ready cycle.
      if (in_reset() && fall_edges < READY_FALL_EDGES) begin
        return 1'b0;
      end
      data = words[stream][position[stream]].data;
      return 1'b1;
    end

    if (phase == PHASE_RESET) begin
      return 1'b0;
    end
    if (paced) begin
      if (started && cycle < entry.offer) begin
        return 1'b0;
      end
      if (!started && (phase != PHASE_RECOVER || entry.offer > 0)) begin
        return 1'b0;
      end
    end else if (!started && phase != PHASE_RECOVER) begin
      return 1'b0;
    end
    if (stall_pct > 0 && started && random_below(100) < stall_pct) begin
      return 1'b0;
    end
    data = entry.data;
    return 1'b1;
  endfunction

  // Is a reset running, from rst_n falling until both ready outputs rise
  function automatic bit in_reset();
    return phase != PHASE_RUN;
  endfunction

  // Is every word and candidate before the next reset point done
  function automatic bit segment_done();
    return position[TRK] >= segment_end[TRK][segment] && position[CLU] >= segment_end[CLU][segment]
           && expect_position >= expect_end[segment];
  endfunction

  // Can a reset cut the event now leaving, without losing a configuration word that the case relies on
  function automatic bit can_cut();
    if (segment >= reset_count || expect_position >= expect_end[segment]) begin
      return 1'b0;
    end
    for (int i = expect_position; i < expect_end[segment] - 1; i++) begin
      if (expected[i].last) begin
        return 1'b0;
      end
    end
    for (int i = position[CLU]; i < segment_end[CLU][segment]; i++) begin
      if (words[CLU][i].data[63] == 1'b1) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Is any word waiting for its paced cycle
  function automatic bit waiting_for_pace();
    for (int stream = 0; stream < 2; stream++) begin
      if (paced && position[stream] < words[stream].size() && words[stream][position[stream]].segment == segment
          && started && cycle < words[stream][position[stream]].offer) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // One bench cycle, at the falling edge
  always @(negedge clk) begin
    automatic bit ready_now[2];
    automatic bit progress = 1'b0;
    bit offer[2];
    logic [63:0] data[2];
    logic [255:0] pass_next;

    tick++;
    if (started) begin
      cycle++;
    end
    if (in_reset()) begin
      fall_edges++;
    end
    if (phase == PHASE_RECOVER) begin
      high_cycles++;
    end
    ready_now[TRK] = trk_ready === 1'b1;
    ready_now[CLU] = clu_ready === 1'b1;

    // Check the pass-through bus
    if (tick > 2) begin
      if (pass_out === pass_history[1]) begin
        checks_passed++;
      end else begin
        fail($sformatf("pass_out %h, expected pass_in of two cycles before %h", pass_out, pass_history[1]));
      end
    end

    // Count the words transferred at the last rising edge
    for (int stream = 0; stream < 2; stream++) begin
      if (drove_word[stream] && ready_before[stream]) begin
        automatic logic [63:0] word = words[stream][position[stream]].data;
        progress = 1'b1;
        if (in_reset() && fall_edges > READY_FALL_EDGES) begin
          fail($sformatf("%s word transferred at edge A%0d of a reset, after A2 and before R6",
                         stream == TRK ? "track" : "cluster", fall_edges - 1));
        end
        if (header_due[stream] && word[63:62] inside {2'b01, 2'b10}) begin
          header_due[stream] = 1'b0;
        end
        if (verbose) begin
          $display("cycle %0d: %s word %0d %h, rst_n %b", cycle - 1, stream == TRK ? "track" : "cluster",
                   position[stream], word, rst_n);
        end
        note_transfer(stream, word, started ? cycle - 1 : -1);
        position[stream]++;
      end
    end

    // Check the ready and candidate outputs in and after a reset, from A2 and A4 on, and at R5
    if (in_reset() && fall_edges >= READY_FALL_EDGES) begin
      automatic logic expect_ready = phase == PHASE_RECOVER && high_cycles >= READY_RISE_EDGES;
      if (trk_ready === expect_ready && clu_ready === expect_ready) begin
        checks_passed++;
      end else if (expect_ready) begin
        fail($sformatf("trk_ready %b clu_ready %b after edge R%0d of a reset, expected high from R5 on",
                       trk_ready, clu_ready, high_cycles - 1));
      end else begin
        fail($sformatf("trk_ready %b clu_ready %b after edge A%0d (R%0d) of a reset, expected low from A2 to R5",
                       trk_ready, clu_ready, fall_edges - 1, high_cycles - 1));
      end
    end
    if (in_reset() && fall_edges >= CANDIDATE_QUIET_EDGES) begin
      if (cand_valid === 1'b0 && cand_last === 1'b0) begin
        checks_passed++;
      end else begin
        fail($sformatf("cand_valid %b cand_last %b after edge A%0d of a reset, expected low from A4 on",
                       cand_valid, cand_last, fall_edges - 1));
      end
    end
    if (started) begin
      if (!$isunknown({trk_ready, clu_ready, cand_valid, cand_last})) begin
        checks_passed++;
      end else begin
        fail($sformatf("unknown control output: trk_ready %b clu_ready %b cand_valid %b cand_last %b",
                       trk_ready, clu_ready, cand_valid, cand_last));
      end
    end

    // Check the candidate outputs
    if (started) begin
      if (cand_last === 1'b1 && cand_valid !== 1'b1) begin
        fail("cand_last high without cand_valid");
      end
      if (cand_valid === 1'b1) begin
        progress = 1'b1;
        check_candidate();
      end else if (cand_armed) begin
        if (cand_data === held_cand) begin
          checks_passed++;
        end else begin
          fail($sformatf("cand_data changed to %h without cand_valid, held %h", cand_data, held_cand));
        end
      end
    end

    // Drop the candidates that a cut reset stopped
    if (in_reset() && segment > 0 && fall_edges >= CANDIDATE_QUIET_EDGES && expect_position < expect_end[segment - 1]) begin
      $display("cycle %0d: the reset cut %0d expected candidates", cycle, expect_end[segment - 1] - expect_position);
      expect_position = expect_end[segment - 1];
    end

    // Step the reset sequence
    case (phase)
      PHASE_INITIAL: begin
        if (tick >= INITIAL_RESET_CYCLES) begin
          rst_n = 1'b1;
          high_cycles = 0;
          phase = PHASE_RECOVER;
          ready_seen = '{1'b0, 1'b0};
        end
      end
      PHASE_RECOVER: begin
        for (int stream = 0; stream < 2; stream++) begin
          if (ready_now[stream] && fall_edges >= READY_FALL_EDGES) begin
            ready_seen[stream] = 1'b1;
          end
        end
        if (!started && ready_now[TRK] && ready_now[CLU]) begin
          started = 1'b1;
          cycle = 0;
          $display("cycle 0: both ready outputs high after %0d cycles", tick);
        end
        if (ready_seen[TRK] && ready_seen[CLU]) begin
          phase = PHASE_RUN;
        end
      end
      PHASE_RUN: begin
        if (segment < reset_count && (segment_done() || cut_now)) begin
          if (reset_delay < 0 && !cut_now) begin
            reset_delay = random_below(8);
          end else if (reset_delay > 0 && !cut_now) begin
            reset_delay--;
          end else begin
            cut_now = 1'b0;
            reset_delay = -1;
            // Alternate long pulses, which show the A edges, with short ones of 2 to 4 cycles, which pipelines may outlast.
            if (segment % 2 == 0 || !(test_name == "reset" || cut_reset)) begin
              pulse_cycles = CANDIDATE_QUIET_EDGES + 1 + random_below(8);
            end else begin
              pulse_cycles = MIN_PULSE_CYCLES + short_pulses % 3;
              short_pulses++;
            end
            if (forced_pulse > 0) begin
              pulse_cycles = forced_pulse;
            end
            fall_edges = 0;
            rst_n = 1'b0;
            phase = PHASE_RESET;
            segment++;
            header_due = '{1'b1, 1'b1};
            ready_seen = '{1'b0, 1'b0};
            forget_events();
            progress = 1'b1;
            $display("cycle %0d: reset %0d, rst_n low for %0d cycles, %0d candidates of the segment to come", cycle,
                     segment, pulse_cycles, expect_end[segment - 1] - expect_position);
          end
        end
      end
      PHASE_RESET: begin
        if (fall_edges >= pulse_cycles) begin
          rst_n = 1'b1;
          high_cycles = 0;
          phase = PHASE_RECOVER;
        end
      end
      default: begin
      end
    endcase
    // Drive both streams
    for (int stream = 0; stream < 2; stream++) begin
      offer[stream] = choose_word(stream, ready_now[stream], data[stream]);
      drove_word[stream] = offer[stream];
      ready_before[stream] = ready_now[stream];
    end
    trk_valid = offer[TRK];
    trk_data = data[TRK];
    clu_valid = offer[CLU];
    clu_data = data[CLU];

    // Drive the pass-through bus
    for (int part = 0; part < 4; part++) begin
      pass_next[64 * part +: 64] = next_random();
    end
    pass_history[1] = pass_history[0];
    pass_history[0] = pass_next;
    pass_in = pass_next;

    // Watch for a stall of the design
    if (progress || waiting_for_pace() || (phase == PHASE_RUN && !offer[TRK] && !offer[CLU]
                                           && expect_position >= expect_end[segment])) begin
      idle_cycles = 0;
    end else begin
      idle_cycles++;
    end
    if (idle_cycles > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: nothing moved for %0d cycles, next candidate %0d of %0d, track words %0d of %0d, cluster words %0d of %0d, trk_ready %b clu_ready %b",
                     WATCHDOG_CYCLES, expect_position, expected.size(), position[TRK], words[TRK].size(),
                     position[CLU], words[CLU].size(), trk_ready, clu_ready));
      if (expect_position < expected.size()) begin
        $display("  next expected candidate %h at case line %0d (%s)", expected[expect_position].data,
                 expected[expect_position].line, describe(expected[expect_position].data));
      end
      finish_run("stopped by the watchdog");
    end
    if (checks_failed > MAX_FAILURES) begin
      finish_run("stopped after too many failures");
    end

    // Finish once every word and candidate is done and the outputs stay quiet
    if (phase == PHASE_RUN && segment == reset_count && segment_done()) begin
      drain_cycles++;
      if (drain_cycles > DRAIN_CYCLES) begin
        finish_run("case complete");
      end
    end
  end

endmodule
