// saturating score sum

module egid_tile_score_sum
  import egid_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      pass,
  input  logic [NUM_TREES-1:0][7:0] leaf,
  output logic                      score_valid_q,
  output logic [SCORE_WIDTH-1:0]    score_q
);

  localparam int TREES_PER_GROUP = 4;
  localparam int NUM_GROUPS = (NUM_TREES + TREES_PER_GROUP - 1) / TREES_PER_GROUP;
  localparam int GROUP_WIDTH = 8 + $clog2(TREES_PER_GROUP);
  localparam int TOTAL_WIDTH = SCORE_WIDTH + 1;
  localparam logic signed [TOTAL_WIDTH-1:0] SCORE_MAX = 2 ** (SCORE_WIDTH - 1) - 1;
  localparam logic signed [TOTAL_WIDTH-1:0] SCORE_MIN = -(2 ** (SCORE_WIDTH - 1));

  logic [NUM_GROUPS*TREES_PER_GROUP-1:0][7:0] padded_leaf;
  logic [NUM_GROUPS-1:0][GROUP_WIDTH-1:0]     group_sum;
  logic [NUM_GROUPS-1:0][GROUP_WIDTH-1:0]     group_sum_q;
  logic signed [TOTAL_WIDTH-1:0]              total;

  // fill a short last group with zero leaves
  assign padded_leaf = (NUM_GROUPS * TREES_PER_GROUP * 8)'(leaf);

  // add the leaves of each group of four trees
  always_comb begin
    for (int group = 0; group < NUM_GROUPS; group++) begin
      group_sum[group] = '0;
      for (int member = 0; member < TREES_PER_GROUP; member++) begin
        group_sum[group] = group_sum[group] + GROUP_WIDTH'($signed(padded_leaf[TREES_PER_GROUP * group + member]));
      end
    end
  end

  // T10 group sums
  always_ff @(posedge clk) begin
    group_sum_q <= group_sum;
  end

  // add the group sums
  always_comb begin
    total = '0;
    for (int group = 0; group < NUM_GROUPS; group++) begin
      total = total + TOTAL_WIDTH'($signed(group_sum_q[group]));
    end
  end

  // T11 score, saturated
  always_ff @(posedge clk) begin
    if (total > SCORE_MAX) begin
      score_q <= SCORE_MAX[SCORE_WIDTH-1:0];
    end else if (total < SCORE_MIN) begin
      score_q <= SCORE_MIN[SCORE_WIDTH-1:0];
    end else begin
      score_q <= total[SCORE_WIDTH-1:0];
    end
  end

  // T11 valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_valid_q <= 1'b0;
    end else begin
      score_valid_q <= pass;
    end
  end

endmodule
