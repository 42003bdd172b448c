// memory clock gate check

// writes done by the memories, over all instances
package egid_memory_writes;
  int unsigned bank = 0;
  int unsigned cluster = 0;
endpackage

module egid_clock_gate_check (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic enable,
  input logic macro_clk
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_REPORTS = 5;

  int unsigned rises = 0;
  int unsigned rises_at_edge = 0;
  logic enable_at_edge;
  logic test_mode_at_edge;
  realtime edge_time;
  int failures = 0;

  // count rising edges at the macro pin
  always @(posedge macro_clk) begin
    rises <= rises + 1;
  end

  // keep what the gate latched for this edge
  always @(posedge clk) begin
    enable_at_edge <= enable;
    test_mode_at_edge <= test_mode;
    rises_at_edge <= rises;
    edge_time <= $realtime;
  end

  // Count the macro clock's unknown spells up to the end of the first reset,
  // and report them when asked, to show that the gates start unknown.
  int unknown_spells = 0;
  bit first_reset_done = 1'b0;

  always @(macro_clk) begin
    if (!first_reset_done && $isunknown(macro_clk)) begin
      unknown_spells++;
    end
  end

  always @(posedge rst_n) begin
    if (!first_reset_done && $test$plusargs("clock_gate_report")) begin
      $display("%m: %0d unknown spells of the macro clock before the first reset ended at %0.3f ns", unknown_spells, $realtime);
    end
    first_reset_done = 1'b1;
  end

  // Each edge is judged at the next one, once its pulse has ended. The pin
  // must have risen once if the gate's latch held the enable or test_mode
  // and never otherwise, and it must be low again while clk is low.
  // The check rests while rst_n is low, as the enables hold their power-up
  // values until the reset tree has acted.
  macro_clock_follows_enable: assert property (
    @(posedge clk) disable iff (!rst_n)
      (rises - rises_at_edge == ((enable_at_edge || test_mode_at_edge) ? 1 : 0)) && !macro_clk
  ) else begin
    failures++;
    if (failures <= MAX_REPORTS) begin
      $error("%m: %0d rising edges at the macro clock in the cycle from %0.3f ns, with enable %b and test_mode %b, and the pin %b with clk low",
             $sampled(rises) - $sampled(rises_at_edge), $sampled(edge_time), $sampled(enable_at_edge),
             $sampled(test_mode_at_edge), $sampled(macro_clk));
    end
    if (failures == MAX_REPORTS) begin
      $display("%m: further failures are not printed");
    end
  end

endmodule

// count the writes of one memory's write port
module egid_memory_write_count #(
  parameter bit CLUSTER_BUFFER = 1'b0
) (
  input logic write_clk,
  input logic write_enable
);

  always @(posedge write_clk) begin
    if (write_enable === 1'b1) begin
      if (CLUSTER_BUFFER) begin
        egid_memory_writes::cluster++;
      end else begin
        egid_memory_writes::bank++;
      end
    end
  end

endmodule

// Every bank write stores one accepted track word and every cluster buffer
// write one accepted cluster word, so the writes can never outnumber the
// words transferred on their stream. A write port enabled while its stream
// is idle clocks its macro for nothing, which no port shows.
module egid_memory_write_check (
  input logic clk,
  input logic rst_n,
  input logic track_transfer,
  input logic cluster_transfer
);

  localparam int MAX_REPORTS = 5;

  int unsigned track_words = 0;
  int unsigned cluster_words = 0;
  int failures = 0;

  // count the words taken at the input ports
  always @(posedge clk) begin
    if (track_transfer === 1'b1) begin
      track_words <= track_words + 1;
    end
    if (cluster_transfer === 1'b1) begin
      cluster_words <= cluster_words + 1;
    end
  end

  bank_writes_follow_track_words: assert property (
    @(posedge clk) disable iff (!rst_n) egid_memory_writes::bank <= track_words
  ) else begin
    failures++;
    if (failures <= MAX_REPORTS) begin
      $error("%m: %0d bank writes after %0d track words", $sampled(egid_memory_writes::bank), $sampled(track_words));
    end
  end

  cluster_writes_follow_cluster_words: assert property (
    @(posedge clk) disable iff (!rst_n) egid_memory_writes::cluster <= cluster_words
  ) else begin
    failures++;
    if (failures <= MAX_REPORTS) begin
      $error("%m: %0d cluster buffer writes after %0d cluster words", $sampled(egid_memory_writes::cluster),
             $sampled(cluster_words));
    end
  end

endmodule

// wrapper ports against the macro clock pins
bind egid_track_bank egid_clock_gate_check u_read_clock_check (
  .clk(clk),
  .rst_n(rst_n),
  .test_mode(test_mode),
  .enable(read_enable),
  .macro_clk(u_macro.rclk)
);

bind egid_track_bank egid_clock_gate_check u_write_clock_check (
  .clk(clk),
  .rst_n(rst_n),
  .test_mode(test_mode),
  .enable(write_enable),
  .macro_clk(u_macro.wclk)
);

bind egid_cluster_buf egid_clock_gate_check u_read_clock_check (
  .clk(clk),
  .rst_n(rst_n),
  .test_mode(test_mode),
  .enable(read_enable),
  .macro_clk(u_macro.rclk)
);

bind egid_cluster_buf egid_clock_gate_check u_write_clock_check (
  .clk(clk),
  .rst_n(rst_n),
  .test_mode(test_mode),
  .enable(write_enable),
  .macro_clk(u_macro.wclk)
);

bind egid_tree_mem egid_clock_gate_check u_clock_check (
  .clk(clk),
  .rst_n(rst_n),
  .test_mode(test_mode),
  .enable(write_enable | read_enable),
  .macro_clk(u_macro.clk)
);

// Check the same at the macros against their own enable pins, with the
// clock, reset and test_mode of the top. The netlists and the flattened
// RTL of the mutant runs keep the macros as instances but not the wrappers.
bind fakeregfile_64x64 egid_clock_gate_check u_read_clock_check (
  .clk(egid.clk),
  .rst_n(egid.rst_n),
  .test_mode(egid.test_mode),
  .enable(ren_in),
  .macro_clk(rclk)
);

bind fakeregfile_64x64 egid_clock_gate_check u_write_clock_check (
  .clk(egid.clk),
  .rst_n(egid.rst_n),
  .test_mode(egid.test_mode),
  .enable(wen_in),
  .macro_clk(wclk)
);

bind fakeregfile_128x64 egid_clock_gate_check u_read_clock_check (
  .clk(egid.clk),
  .rst_n(egid.rst_n),
  .test_mode(egid.test_mode),
  .enable(ren_in),
  .macro_clk(rclk)
);

bind fakeregfile_128x64 egid_clock_gate_check u_write_clock_check (
  .clk(egid.clk),
  .rst_n(egid.rst_n),
  .test_mode(egid.test_mode),
  .enable(wen_in),
  .macro_clk(wclk)
);

bind fakeram7_128x64 egid_clock_gate_check u_clock_check (
  .clk(egid.clk),
  .rst_n(egid.rst_n),
  .test_mode(egid.test_mode),
  .enable(ce_in),
  .macro_clk(clk)
);

// write counts at the bank and cluster buffer macros, against the streams
bind fakeregfile_64x64 egid_memory_write_count u_write_count (
  .write_clk(wclk),
  .write_enable(wen_in)
);

bind fakeregfile_128x64 egid_memory_write_count #(.CLUSTER_BUFFER(1'b1)) u_write_count (
  .write_clk(wclk),
  .write_enable(wen_in)
);

bind egid egid_memory_write_check u_memory_write_check (
  .clk(clk),
  .rst_n(rst_n),
  .track_transfer(trk_valid & trk_ready),
  .cluster_transfer(clu_valid & clu_ready)
);
