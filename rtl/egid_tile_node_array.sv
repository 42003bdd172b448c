// tree node compares

module egid_tile_node_array
  import egid_pkg::*;
(
  input  logic                                                        clk,
  input  logic [NUM_FEATURES-1:0][FEATURE_WIDTH-1:0]                  feature,
  input  logic [NUM_TREES-1:0][NODES_PER_TREE-1:0][3:0]               node_select,
  input  logic [NUM_TREES-1:0][NODES_PER_TREE-1:0][FEATURE_WIDTH-1:0] node_threshold,
  output logic [NUM_TREES-1:0][NODES_PER_TREE-1:0]                    node_result_q
);

  // T8 select a feature and compare it with the threshold, signed
  always_ff @(posedge clk) begin
    for (int tree = 0; tree < NUM_TREES; tree++) begin
      for (int node = 0; node < NODES_PER_TREE; node++) begin
        node_result_q[tree][node] <= $signed(feature[node_select[tree][node]]) >= $signed(node_threshold[tree][node]);
      end
    end
  end

endmodule
