// argmax over the tiles

module egid_argmax
  import egid_pkg::*;
#(
  parameter int INDEX_WIDTH = 1
) (
  input  logic clk,
  input  logic rst_n,

  // tile results and their pair index
  input  logic [NUM_TILES-1:0] score_valid,
  input  logic [NUM_TILES-1:0][SCORE_WIDTH-1:0] score_value,
  input  logic in_active,
  input  logic [INDEX_WIDTH-1:0] in_index,

  // best of the eight
  output logic best_valid,
  output logic [SCORE_WIDTH-1:0] best_score,
  output logic [2:0] best_tile,
  output logic out_active,
  output logic [INDEX_WIDTH-1:0] out_index
);

  logic [NUM_COLUMNS-1:0] column_valid_q;
  logic [NUM_COLUMNS-1:0][SCORE_WIDTH-1:0] column_score_q;
  logic [NUM_COLUMNS-1:0][2:0] column_tile_q;
  logic [1:0] half_valid_q;
  logic [1:0][SCORE_WIDTH-1:0] half_score_q;
  logic [1:0][2:0] half_tile_q;
  logic final_valid_q;
  logic [SCORE_WIDTH-1:0] final_score_q;
  logic [2:0] final_tile_q;
  logic [2:0] active_q;
  logic [2:0][INDEX_WIDTH-1:0] index_q;

  logic [NUM_COLUMNS-1:0] column_second;
  logic [1:0] half_second;
  logic final_second;

  // The lower tile index wins a tie, so the lower track index wins wherever the
  // tied tiles sit in the tree.
  function automatic logic second_wins(
    input logic first_valid,
    input logic [SCORE_WIDTH-1:0] first_score,
    input logic [2:0] first_tile,
    input logic second_valid,
    input logic [SCORE_WIDTH-1:0] second_score,
    input logic [2:0] second_tile
  );
    logic higher;
    logic equal;
    higher = $signed(second_score) > $signed(first_score);
    equal = second_score == first_score;
    return second_valid & (~first_valid | higher | (equal & (second_tile < first_tile)));
  endfunction

  // compare tiles k and k+4 in each column
  for (genvar k = 0; k < NUM_COLUMNS; k++) begin : g_column
    assign column_second[k] = second_wins(
      score_valid[k], score_value[k], 3'(k),
      score_valid[k + NUM_COLUMNS], score_value[k + NUM_COLUMNS], 3'(k + NUM_COLUMNS)
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid_q <= '0;
    end else begin
      for (int k = 0; k < NUM_COLUMNS; k++) begin
        column_valid_q[k] <= score_valid[k] | score_valid[k + NUM_COLUMNS];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_COLUMNS; k++) begin
      column_score_q[k] <= column_second[k] ? score_value[k + NUM_COLUMNS] : score_value[k];
      column_tile_q[k] <= column_second[k] ? 3'(k + NUM_COLUMNS) : 3'(k);
    end
  end

  // compare columns 0 with 1 and 2 with 3
  for (genvar h = 0; h < 2; h++) begin : g_half
    assign half_second[h] = second_wins(
      column_valid_q[2 * h], column_score_q[2 * h], column_tile_q[2 * h],
      column_valid_q[2 * h + 1], column_score_q[2 * h + 1], column_tile_q[2 * h + 1]
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid_q <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        half_valid_q[h] <= column_valid_q[2 * h] | column_valid_q[2 * h + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      half_score_q[h] <= half_second[h] ? column_score_q[2 * h + 1] : column_score_q[2 * h];
      half_tile_q[h] <= half_second[h] ? column_tile_q[2 * h + 1] : column_tile_q[2 * h];
    end
  end

  // compare the two halves
  assign final_second = second_wins(
    half_valid_q[0], half_score_q[0], half_tile_q[0],
    half_valid_q[1], half_score_q[1], half_tile_q[1]
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_valid_q <= 1'b0;
    end else begin
      final_valid_q <= half_valid_q[0] | half_valid_q[1];
    end
  end

  always_ff @(posedge clk) begin
    final_score_q <= final_second ? half_score_q[1] : half_score_q[0];
    final_tile_q <= final_second ? half_tile_q[1] : half_tile_q[0];
  end

  // carry the pair index beside the tree
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= '0;
    end else begin
      active_q <= {active_q[1:0], in_active};
    end
  end

  always_ff @(posedge clk) begin
    index_q[0] <= in_index;
    index_q[1] <= index_q[0];
    index_q[2] <= index_q[1];
  end

  assign best_valid = final_valid_q;
  assign best_score = final_score_q;
  assign best_tile = final_tile_q;
  assign out_active = active_q[2];
  assign out_index = index_q[2];

endmodule
