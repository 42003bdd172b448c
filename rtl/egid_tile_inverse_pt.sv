// inverse pT, seed table and one Newton step

module egid_tile_inverse_pt (
  input  logic        clk,
  input  logic [13:0] pt,
  output logic [12:0] reciprocal_q,
  output logic [3:0]  lead_q
);

  // build the seed table, 4096 * 128 / (129 + 2s) rounded to nearest
  function automatic logic [63:0][11:0] seed_table();
    logic [63:0][11:0] seeds;
    for (int s = 0; s < 64; s++) begin
      seeds[s] = 12'((1048576 + 129 + 2 * s) / (258 + 4 * s));
    end
    return seeds;
  endfunction

  localparam logic [63:0][11:0] SEED = seed_table();

  logic [13:0] magnitude;
  logic [3:0]  lead;
  logic [12:0] fraction;
  logic [12:0] fraction_t1_q;
  logic [3:0]  lead_t1_q;
  logic [12:0] fraction_t2_q;
  logic [10:0] seed_t2_q;
  logic [3:0]  lead_t2_q;
  logic [12:0] estimate_t3_q;
  logic [10:0] seed_t3_q;
  logic [3:0]  lead_t3_q;
  logic [13:0] correction;

  // take pt 0 as 1
  assign magnitude = {pt[13:1], pt[0] | (pt == 14'd0)};

  // find the leading one
  always_comb begin
    lead = 4'd0;
    for (int bit_index = 0; bit_index < 14; bit_index++) begin
      if (magnitude[bit_index]) begin
        lead = 4'(bit_index);
      end
    end
  end

  // normalize, the mantissa's bit 13 is always set and is not kept
  assign fraction = 13'(magnitude << (4'd13 - lead));

  // T1 normalized
  always_ff @(posedge clk) begin
    fraction_t1_q <= fraction;
    lead_t1_q <= lead;
  end

  // T2 seed, whose bit 11 is always set (2056 to 4064) and is not kept
  always_ff @(posedge clk) begin
    seed_t2_q <= SEED[fraction_t1_q[12:7]][10:0];
    fraction_t2_q <= fraction_t1_q;
    lead_t2_q <= lead_t1_q;
  end

  // T3 estimate u = (m * x0) >> 13
  always_ff @(posedge clk) begin
    estimate_t3_q <= 13'((26'({1'b1, fraction_t2_q}) * 26'({1'b1, seed_t2_q})) >> 13);
    seed_t3_q <= seed_t2_q;
    lead_t3_q <= lead_t2_q;
  end

  // form e = 8192 - u
  assign correction = 14'd8192 - {1'b0, estimate_t3_q};

  // T4 reciprocal x1 = (x0 * e) >> 12
  always_ff @(posedge clk) begin
    reciprocal_q <= 13'((26'({1'b1, seed_t3_q}) * 26'(correction)) >> 12);
    lead_q <= lead_t3_q;
  end

endmodule
