// pt and energy features

module egid_tile_scale (
  input  logic        clk,
  input  logic [13:2] pt,
  input  logic [13:2] energy,
  output logic [10:0] pt_feature_q,
  output logic [10:0] energy_feature_q
);

  // T1 shift right by 2 and clamp to 2047
  always_ff @(posedge clk) begin
    pt_feature_q <= pt[13] ? 11'h7ff : pt[12:2];
    energy_feature_q <= energy[13] ? 11'h7ff : energy[12:2];
  end

endmodule
