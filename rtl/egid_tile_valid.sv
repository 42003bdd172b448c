// pair valid pipeline

module egid_tile_valid (
  input  logic clk,
  input  logic rst_n,
  input  logic pair_valid,
  input  logic in_window,
  output logic pass_q
);

  logic [2:1]  valid_q;
  logic [10:3] window_pass_q;

  // carry valid to T2, then valid and in window to T10
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      window_pass_q <= '0;
    end else begin
      valid_q[1] <= pair_valid;
      valid_q[2] <= valid_q[1];
      window_pass_q[3] <= valid_q[2] && in_window;
      for (int stage = 4; stage <= 10; stage++) begin
        window_pass_q[stage] <= window_pass_q[stage - 1];
      end
    end
  end

  assign pass_q = window_pass_q[10];

endmodule
