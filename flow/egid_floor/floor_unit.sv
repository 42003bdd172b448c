// floor unit of the 1.1 ECO

// The ECO adds this logic to the routed 1.0 top. Its inputs tap the QN
// outputs of 1.0 registers (the scan flops have no Q), so they come in
// inverted, and the pair fields of the candidate register pass through it
// on their way to the register's D pins.
module egid_floor_unit
  import egid_pkg::*;
(
  input  logic clk,
  input  logic load_valid_n,
  input  logic [6:0] load_addr_n,
  input  logic [31:0] load_data_n,
  input  logic [SCORE_WIDTH-1:0] score_n,
  input  logic emit_n,
  input  logic [19:0] pair_d,
  output logic [19:0] pair_d_floor
);

  logic below_floor;

  egid_score_floor u_score_floor (
    .clk(clk),
    .load_valid(~load_valid_n),
    .load_addr(~load_addr_n),
    .load_data(~load_data_n),
    .score(~score_n),
    .below_floor(below_floor)
  );

  // clear the pair fields of a candidate closed below the floor
  assign pair_d_floor = pair_d & {20{emit_n | ~below_floor}};

endmodule
