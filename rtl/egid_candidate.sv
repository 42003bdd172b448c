// running best and candidate output

module egid_candidate
  import egid_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // argmax result and its pair index
  input  logic best_valid,
  input  logic [SCORE_WIDTH-1:0] best_score,
  input  logic [2:0] best_tile,
  input  logic active,
  input  logic empty,
  input  logic [3:0] group,
  input  logic [4:0] cluster,
  input  logic last_group,
  input  logic last_cluster,
  input  logic [13:0] energy,
  input  logic [EVENT_INFO_WIDTH-1:0] event_info,

  // candidate port
  output logic cand_valid,
  output logic [63:0] cand_data,
  output logic cand_last
);

  logic held_valid_q;
  logic [SCORE_WIDTH-1:0] held_score_q;
  logic [6:0] held_track_q;

  logic emit_q;
  logic emit_empty_q;
  logic [4:0] emit_cluster_q;
  logic emit_last_q;
  logic [13:0] emit_energy_q;
  logic [EVENT_INFO_WIDTH-1:0] emit_event_q;

  logic cand_valid_q;
  logic cand_last_q;
  logic [63:0] cand_data_q;

  logic replace;
  logic not_loaded;
  logic match;
  logic [63:0] word;

  // The first group of a cluster restarts the running best. Later groups replace it
  // only with a strictly higher score, which keeps the lower track index on a tie.
  assign replace = (group == 4'd0)
                 | (best_valid & (~held_valid_q | ($signed(best_score) > $signed(held_score_q))));

  always_ff @(posedge clk) begin
    if (active && replace) begin
      held_valid_q <= best_valid;
      held_score_q <= best_score;
      held_track_q <= {group, best_tile};
    end
  end

  // close the cluster after its last group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_q <= 1'b0;
    end else begin
      emit_q <= active & last_group;
    end
  end

  always_ff @(posedge clk) begin
    if (active && last_group) begin
      emit_empty_q <= empty;
      emit_cluster_q <= cluster;
      emit_last_q <= last_cluster;
      emit_energy_q <= empty ? 14'd0 : energy;
      emit_event_q <= event_info;
    end
  end

  // build the candidate word
  assign not_loaded = emit_event_q[2];
  assign match = held_valid_q & ~not_loaded;
  assign word = {
    emit_event_q[23:12],
    emit_cluster_q,
    match ? held_track_q : 7'd0,
    match ? held_score_q : 12'd0,
    emit_energy_q,
    emit_event_q[11:0],
    emit_empty_q,
    match
  };

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid_q <= 1'b0;
      cand_last_q <= 1'b0;
    end else begin
      cand_valid_q <= emit_q;
      cand_last_q <= emit_q & emit_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_q) begin
      cand_data_q <= word;
    end
  end

  assign cand_valid = cand_valid_q;
  assign cand_data = cand_data_q;
  assign cand_last = cand_last_q;

endmodule
