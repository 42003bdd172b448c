// tile input registers

module egid_tile_input_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pair_valid,
  input  logic [61:0] pair_track,
  input  logic [61:0] pair_cluster,
  input  logic        load_valid,
  input  logic [6:0]  load_addr,
  input  logic [31:0] load_data,
  output logic        rst_n_q,
  output logic        pair_valid_q,
  output logic [61:0] track_q,
  output logic [61:0] cluster_q,
  output logic        load_valid_q,
  output logic [6:0]  load_addr_q,
  output logic [31:0] load_data_q
);

  // Sample every input, the reset too, with no logic ahead of the register.
  // The valid pipeline behind these takes the reset one stage later.
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    pair_valid_q <= pair_valid;
    track_q <= pair_track;
    cluster_q <= pair_cluster;
    load_valid_q <= load_valid;
    load_addr_q <= load_addr;
    load_data_q <= load_data;
  end

endmodule
