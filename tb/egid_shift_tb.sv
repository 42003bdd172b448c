// egid scan shift testbench

module egid_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int EXTRA = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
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
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  egid dut (.*);

  // shift clock at 200 MHz
  always #2.5 clk = ~clk;

  int lengths[CHAINS];
  int longest;
  bit sent[CHAINS][$];
  int checked[CHAINS];
  int failed[CHAINS];
  int failures;
  int edges;

  // Drive a random bit into each chain before every rising edge, and from
  // the edge that fills a chain on compare its output with the bit that
  // entered that many edges before, inverted for an odd length.
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
        $fatal(1, "SHIFT FAIL: no +length%0d=N", chain);
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
    $display("shift: %0d chains of %0d to %0d flops, %0d edges", CHAINS, lengths[CHAINS-1], longest,
             longest + EXTRA);
    for (edges = 0; edges < longest + EXTRA; edges++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= lengths[chain]) begin
          automatic bit expected = sent[chain][edges - lengths[chain]] ^ lengths[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            failed[chain]++;
            if (failed[chain] <= 3) begin
              $display("ERROR chain %0d edge %0d: scan_out %b, expected %b", chain, edges, scan_out[chain],
                       expected);
            end
          end
        end
        scan_in[chain] = 1'($urandom);
        sent[chain].push_back(scan_in[chain]);
      end
      if (edges % 500 == 0) begin
        $display("shift: edge %0d", edges);
      end
    end
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("shift: chain %0d of %0d flops, %0d bits compared, %0d wrong", chain, lengths[chain],
               checked[chain], failed[chain]);
      failures += failed[chain];
    end
    if (failures) begin
      $error("SHIFT FAIL");
    end else begin
      $display("SHIFT PASS");
    end
    $finish;
  end
endmodule
