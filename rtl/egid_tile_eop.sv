// E/p multiply, truncation and saturation

module egid_tile_eop (
  input  logic        clk,
  input  logic [13:0] energy,
  input  logic [12:0] reciprocal,
  input  logic [3:0]  lead,
  output logic [9:0]  eop_q
);

  logic [21:0] product_t5_q;
  logic [3:0]  lead_t5_q;
  logic [21:0] quotient;

  // T5 energy * x1 >> 5
  always_ff @(posedge clk) begin
    product_t5_q <= 22'((27'(energy) * 27'(reciprocal)) >> 5);
    lead_t5_q <= lead;
  end

  // shift the rest of 5 + k
  assign quotient = product_t5_q >> lead_t5_q;

  // T6 unsigned 3.7, saturated at 1023
  always_ff @(posedge clk) begin
    eop_q <= (|quotient[21:10]) ? 10'h3ff : quotient[9:0];
  end

endmodule
