// pass-through bus

module egid_passthrough (
  input  logic clk,
  input  logic [255:0] pass_in,
  output logic [255:0] pass_out
);

  logic [255:0] stage1_q;
  logic [255:0] stage2_q;

  // west band, then east band
  always_ff @(posedge clk) begin
    stage1_q <= pass_in;
    stage2_q <= stage1_q;
  end

  assign pass_out = stage2_q;

endmodule
