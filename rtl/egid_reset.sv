// reset synchronizer and distribution

module egid_reset
  import egid_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic ready_allow,
  output logic [NUM_COLUMNS-1:0] column_rst_n,
  output logic [NUM_TILES-1:0] tile_rst_n
);

  logic sync_rst_n;
  logic root_q;
  logic [NUM_COLUMNS-1:0] column_q;
  logic [TILE_RESET_DEPTH:0] settle_q;

  egid_sync u_sync (
    .clk(clk),
    .async_in(rst_n),
    .sync_out(sync_rst_n)
  );

  // distribute from the root to one leaf per column
  always_ff @(posedge clk) begin
    root_q <= sync_rst_n;
    column_q <= {NUM_COLUMNS{root_q}};
  end

  // Copy the leaves and the tile's own reset stages, so that ready rises only in the
  // cycle after the deepest register has left reset. Every copy is also cleared
  // straight from the synchronizer, because a two-cycle pulse would otherwise leave
  // a gap between the synchronizer's low cycles and the copies' low cycles.
  always_ff @(posedge clk) begin
    settle_q[0] <= root_q & sync_rst_n;
    for (int i = 1; i <= TILE_RESET_DEPTH; i++) begin
      settle_q[i] <= settle_q[i-1] & sync_rst_n;
    end
  end

  // Ready falls straight from the synchronizer, a cycle before any leaf.
  assign ready_allow = sync_rst_n & settle_q[TILE_RESET_DEPTH];

  assign column_rst_n = column_q;

  // tiles k and k + 4 take the leaf of column k
  for (genvar j = 0; j < NUM_TILES; j++) begin : g_tile
    assign tile_rst_n[j] = column_q[j % NUM_COLUMNS];
  end

endmodule
