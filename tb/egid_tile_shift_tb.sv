// egid_tile scan shift testbench

module egid_tile_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 2;
  localparam int EXTRA = 600;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic pair_valid = 1'b0;
  logic [63:0] pair_track = '0;
  logic [63:0] pair_cluster = '0;
  logic score_valid;
  logic [11:0] score_value;
  logic load_valid = 1'b0;
  logic [6:0] load_addr = '0;
  logic [31:0] load_data = '0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  egid_tile dut (.*);

  // shift clock at 200 MHz
  always #2.5 clk = ~clk;

  int flops;
  int lengths[CHAINS];
  bit sent[CHAINS][$];
  int checked[CHAINS];
  int failed[CHAINS];
  int edges;

  // Drive a random bit into each chain before every rising edge, and from
  // the edge that fills a chain on compare its output with the bit that
  // entered that many edges before, inverted for an odd length.
  initial begin
    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "SHIFT FAIL: no +flops=N");
    end
    lengths[0] = flops / 2;
    lengths[1] = flops - flops / 2;
    $display("shift: chains of %0d and %0d flops, %0d edges", lengths[0], lengths[1], lengths[1] + EXTRA);
    for (edges = 0; edges < lengths[1] + EXTRA; edges++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= lengths[chain]) begin
          automatic bit expected = sent[chain][edges - lengths[chain]] ^ lengths[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            failed[chain]++;
            if (failed[chain] <= 5) begin
              $display("ERROR chain %0d edge %0d: scan_out %b, expected %b", chain, edges, scan_out[chain],
                       expected);
            end
          end
        end
        scan_in[chain] = 1'($urandom);
        sent[chain].push_back(scan_in[chain]);
      end
      if (edges % 1000 == 0) begin
        $display("shift: edge %0d", edges);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("shift: chain %0d, %0d bits compared, %0d wrong", chain, checked[chain], failed[chain]);
    end
    if (failed[0] || failed[1]) begin
      $error("SHIFT FAIL");
    end else begin
      $display("SHIFT PASS");
    end
    $finish;
  end
endmodule
