// track quality code

module egid_tile_quality (
  input  logic            clk,
  input  logic [9:0]      chi2,
  input  logic [3:0]      hits,
  input  logic [2:0][9:0] chi2_edge,
  input  logic [1:0][3:0] hits_min,
  output logic [3:0]      quality_q
);

  logic [1:0] chi2_bin;
  logic [1:0] hit_class;

  // count the edges and minimums that are reached
  always_comb begin
    chi2_bin = 2'd0;
    for (int edge_index = 0; edge_index < 3; edge_index++) begin
      chi2_bin = chi2_bin + 2'(chi2 >= chi2_edge[edge_index]);
    end
    hit_class = 2'd0;
    for (int min_index = 0; min_index < 2; min_index++) begin
      hit_class = hit_class + 2'(hits >= hits_min[min_index]);
    end
  end

  // T1 code, 4 * chi2_bin + hit_class
  always_ff @(posedge clk) begin
    quality_q <= {chi2_bin, hit_class};
  end

endmodule
