// tree leaf select

module egid_tile_leaf_select
  import egid_pkg::*;
(
  input  logic                                           clk,
  input  logic [NUM_TREES-1:0][NODES_PER_TREE-1:0]       node_result,
  input  logic [NUM_TREES-1:0][LEAVES_PER_TREE-1:0][7:0] leaf_value,
  output logic [NUM_TREES-1:0][7:0]                      leaf_q
);

  logic [NUM_TREES-1:0][2:0] leaf_index;

  // walk node 0, node 1 + r0, node 3 + 2 r0 + r1
  always_comb begin
    for (int tree = 0; tree < NUM_TREES; tree++) begin
      leaf_index[tree][2] = node_result[tree][0];
      leaf_index[tree][1] = node_result[tree][1 + leaf_index[tree][2]];
      leaf_index[tree][0] = node_result[tree][3 + leaf_index[tree][2:1]];
    end
  end

  // T9 picked leaves
  always_ff @(posedge clk) begin
    for (int tree = 0; tree < NUM_TREES; tree++) begin
      leaf_q[tree] <= leaf_value[tree][leaf_index[tree]];
    end
  end

endmodule
