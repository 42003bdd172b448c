// egid tile testbench

module egid_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import egid_pkg::*;

  // bench settings
  localparam int RESET_CYCLES = 20;
  localparam int LEAD_CYCLES = 4;
  localparam int LATENCY_SEARCH = 24;
  localparam int MAX_REPORTS = 25;

  localparam int KIND_IDLE = 0;
  localparam int KIND_LOAD = 1;
  localparam int KIND_PAIR = 2;

  typedef struct packed {
    logic [1:0] kind;
    logic [6:0] address;
    logic [31:0] load_word;
    logic [63:0] track;
    logic [63:0] cluster;
    logic valid;
    logic [SCORE_WIDTH-1:0] score;
    int line;
  } step_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pair_valid = 1'b0;
  logic [63:0] pair_track = '0;
  logic [63:0] pair_cluster = '0;
  logic score_valid;
  logic [SCORE_WIDTH-1:0] score_value;
  logic load_valid = 1'b0;
  logic [6:0] load_addr = '0;
  logic [31:0] load_data = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;

  egid_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .pair_valid(pair_valid),
    .pair_track(pair_track),
    .pair_cluster(pair_cluster),
    .score_valid(score_valid),
    .score_value(score_value),
    .load_valid(load_valid),
    .load_addr(load_addr),
    .load_data(load_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name = "default";
  string case_path = "";
  real period_ns = 0.96;
  step_t steps[$];
  logic observed_valid[$];
  logic [SCORE_WIDTH-1:0] observed_score[$];
  int checks_passed = 0;
  int checks_failed = 0;
  int pairs = 0;
  int loads = 0;
  int scored = 0;
  logic [63:0] random_state = 64'h2545f4914f6cdd1d;

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic void fail(string message);
    checks_failed++;
    if (checks_failed <= MAX_REPORTS) begin
      $display("ERROR: %s", message);
    end
    if (checks_failed == MAX_REPORTS + 1) begin
      $display("further errors are not printed");
    end
  endfunction

  function automatic logic [63:0] parse_hex(string text, int digits, output bit ok);
    logic [63:0] value = '0;
    ok = text.len() > 0 && text.len() <= digits;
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
    string line;
    fd = $fopen(case_path, "r");
    if (fd == 0) begin
      $display("ERROR: cannot open case file '%s'", case_path);
      return 1'b0;
    end
    while (!$feof(fd)) begin
      step_t entry;
      bit ok = 1'b1;
      bit ok_more = 1'b1;
      logic [63:0] value;
      line = "";
      if ($fgets(line, fd) == 0) begin
        break;
      end
      line_number++;
      split_line(line);
      if (tokens.size() == 0) begin
        continue;
      end
      entry = '0;
      entry.line = line_number;
      case (tokens[0])
        "L": begin
          ok = tokens.size() == 3;
          if (ok) begin
            entry.kind = 2'(KIND_LOAD);
            value = parse_hex(tokens[1], 2, ok);
            entry.address = value[6:0];
            ok = ok && value < 128;
            entry.load_word = 32'(parse_hex(tokens[2], 8, ok_more));
            ok = ok && ok_more;
          end
        end
        "A": begin
          ok = tokens.size() == 5 && (tokens[3] == "0" || tokens[3] == "1");
          if (ok) begin
            entry.kind = 2'(KIND_PAIR);
            entry.track = parse_hex(tokens[1], 16, ok);
            entry.cluster = parse_hex(tokens[2], 16, ok_more);
            ok = ok && ok_more;
            entry.valid = tokens[3] == "1";
            entry.score = SCORE_WIDTH'(parse_hex(tokens[4], 3, ok_more));
            ok = ok && ok_more;
          end
        end
        "I": begin
          ok = tokens.size() == 1;
          entry.kind = 2'(KIND_IDLE);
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
      steps.push_back(entry);
    end
    $fclose(fd);
    return 1'b1;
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

  // Drive one input cycle; data of idle cycles is random
  task automatic drive(step_t entry);
    logic [63:0] noise_track = next_random();
    logic [63:0] noise_cluster = next_random();
    logic [63:0] noise_load = next_random();
    pair_valid = entry.kind == 2'(KIND_PAIR);
    pair_track = entry.kind == 2'(KIND_PAIR) ? entry.track : noise_track;
    pair_cluster = entry.kind == 2'(KIND_PAIR) ? entry.cluster : noise_cluster;
    load_valid = entry.kind == 2'(KIND_LOAD);
    load_addr = entry.kind == 2'(KIND_LOAD) ? entry.address : noise_load[6:0];
    load_data = entry.kind == 2'(KIND_LOAD) ? entry.load_word : noise_load[63:32];
  endtask

  initial begin
    automatic step_t idle;
    automatic int first_valid = -1;
    automatic int latency = -1;
    automatic int total;

    period_ns = read_period();
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("case=%s", case_path)) begin
      abort_run("no case file, give +case=tests/cases/tile_NAME.txt");
    end
    if (!read_case()) begin
      abort_run("the case file cannot be used");
    end

    // Lead with idle cycles so the outputs after reset are checked too
    idle = '0;
    for (int i = 0; i < LEAD_CYCLES; i++) begin
      steps.push_front(idle);
    end
    foreach (steps[i]) begin
      if (steps[i].kind == 2'(KIND_PAIR)) begin
        pairs++;
        if (steps[i].valid) begin
          scored++;
          if (first_valid < 0) begin
            first_valid = i;
          end
        end
      end
      if (steps[i].kind == 2'(KIND_LOAD)) begin
        loads++;
      end
    end
    $display("%s: case %s, %0d cycles, %0d load words, %0d pairs, %0d with a score, TILE_LATENCY %0d, period %0.3f ns",
             test_name, case_path, steps.size() - LEAD_CYCLES, loads, pairs, scored, TILE_LATENCY, period_ns);

    // Reset with idle inputs, and see score_valid low from the edge after rst_n is taken low
    idle.kind = 2'(KIND_IDLE);
    for (int i = 1; i <= RESET_CYCLES; i++) begin
      @(negedge clk);
      if (i >= 2) begin
        if (score_valid === 1'b0) begin
          checks_passed++;
        end else begin
          fail($sformatf("score_valid %b at edge %0d of the reset", score_valid, i));
        end
      end
      drive(idle);
    end
    rst_n = 1'b1;

    // Play the case, one step a cycle, and record the outputs of every cycle
    total = steps.size() + LATENCY_SEARCH + 2;
    for (int i = 0; i < total; i++) begin
      @(negedge clk);
      observed_valid.push_back(score_valid);
      observed_score.push_back(score_value);
      drive(i < steps.size() ? steps[i] : idle);
      if (i > 0 && i % 1000 == 0) begin
        $display("%s: %0d cycles played", test_name, i);
      end
    end

    // Find the latency from the first pair that gives a score
    if (first_valid < 0) begin
      fail("the case has no pair with a score, so the latency cannot be measured");
      latency = TILE_LATENCY;
    end else begin
      for (int k = 1; k <= LATENCY_SEARCH && latency < 0; k++) begin
        if (observed_valid[first_valid + k] === 1'b1) begin
          latency = k;
        end
      end
      if (latency < 0) begin
        fail($sformatf("no score_valid within %0d cycles of the first pair that has a score", LATENCY_SEARCH));
        latency = TILE_LATENCY;
      end else begin
        $display("FIGURE tile_latency_cycles %0d", latency);
        if (latency == TILE_LATENCY) begin
          checks_passed++;
        end else begin
          fail($sformatf("tile latency %0d cycles, egid_pkg::TILE_LATENCY is %0d", latency, TILE_LATENCY));
        end
      end
    end

    // Check every output cycle against the step that latency before it
    for (int cycle = 0; cycle < observed_valid.size(); cycle++) begin
      automatic int index = cycle - latency;
      automatic logic expect_valid = 1'b0;
      automatic logic [SCORE_WIDTH-1:0] expect_score = '0;
      if (index >= 0 && index < steps.size() && steps[index].kind == 2'(KIND_PAIR)) begin
        expect_valid = steps[index].valid;
        expect_score = steps[index].score;
      end
      if (observed_valid[cycle] !== expect_valid) begin
        fail($sformatf("case cycle %0d (line %0d): score_valid %b, expected %b", index - LEAD_CYCLES,
                       index >= 0 && index < steps.size() ? steps[index].line : 0, observed_valid[cycle], expect_valid));
        if (index >= 0 && index < steps.size() && steps[index].kind == 2'(KIND_PAIR)) begin
          $display("    track %h cluster %h", steps[index].track, steps[index].cluster);
        end
      end else if (expect_valid && observed_score[cycle] !== expect_score) begin
        fail($sformatf("case cycle %0d (line %0d): score %0d (%h), expected %0d (%h), track %h cluster %h",
                       index - LEAD_CYCLES, steps[index].line, $signed(observed_score[cycle]), observed_score[cycle],
                       $signed(expect_score), expect_score,
                       steps[index].track, steps[index].cluster));
      end else begin
        checks_passed++;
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
  end

endmodule
