// tile delay line

module egid_tile_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [DEPTH-1:0][WIDTH-1:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q[0] <= data_in;
    for (int stage = 1; stage < DEPTH; stage++) begin
      stage_q[stage] <= stage_q[stage - 1];
    end
  end

  assign data_out = stage_q[DEPTH-1];

endmodule
