// pair index delay line

module egid_pair_delay #(
  parameter int DEPTH = egid_pkg::TILE_LATENCY,
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in_active,
  input  logic [WIDTH-1:0] in_index,
  output logic out_active,
  output logic [WIDTH-1:0] out_index,
  output logic busy
);

  logic [DEPTH-1:0] active_q;
  logic [DEPTH-1:0][WIDTH-1:0] index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= '0;
    end else begin
      active_q <= {active_q[DEPTH-2:0], in_active};
    end
  end

  always_ff @(posedge clk) begin
    index_q[0] <= in_index;
    for (int i = 1; i < DEPTH; i++) begin
      index_q[i] <= index_q[i-1];
    end
  end

  assign out_active = active_q[DEPTH-1];
  assign out_index = index_q[DEPTH-1];
  assign busy = |active_q;

endmodule
