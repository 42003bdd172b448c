// event scheduler

module egid_scheduler
  import egid_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // track events
  input  logic [1:0] track_head_slot,
  input  logic track_head_valid,
  input  logic [11:0] track_head_bx,
  input  logic [NUM_SLOTS-1:0] track_complete,
  input  logic [NUM_SLOTS-1:0] track_overflow,
  input  logic [NUM_SLOTS-1:0] track_truncated,
  input  logic [NUM_SLOTS-1:0][7:0] track_count,
  output logic track_consume,
  output logic track_drop,

  // cluster events
  input  logic [1:0] cluster_head_slot,
  input  logic cluster_head_valid,
  input  logic [11:0] cluster_head_bx,
  input  logic [NUM_SLOTS-1:0] cluster_complete,
  input  logic [NUM_SLOTS-1:0] cluster_overflow,
  input  logic [NUM_SLOTS-1:0] cluster_truncated,
  input  logic [NUM_SLOTS-1:0][4:0] cluster_count,
  output logic cluster_consume,
  output logic cluster_drop,

  // slots read for the last time
  output logic release_valid,
  output logic [1:0] release_track_slot,
  output logic [1:0] release_cluster_slot,

  // configuration
  input  logic loaded,
  input  logic load_pending,
  output logic events_idle,

  // pair issue
  output logic cluster_read_enable,
  output logic [6:0] cluster_read_addr,
  output logic issue_active,
  output logic issue_empty,
  output logic [NUM_TILES-1:0] issue_valid,
  output logic [1:0] issue_track_slot,
  output logic [3:0] issue_group,
  output logic [4:0] issue_cluster,
  output logic issue_last_group,
  output logic issue_last_cluster,
  output logic [EVENT_INFO_WIDTH-1:0] issue_event
);

  localparam logic signed [12:0] ORBIT = 13'(ORBIT_CROSSINGS);
  localparam logic signed [12:0] HALF_ORBIT = 13'(ORBIT_CROSSINGS / 2);

  logic heads_stable_q;
  logic [11:0] track_bx_q;
  logic [11:0] cluster_bx_q;
  logic compare_ready_q;
  logic bx_equal_q;
  logic track_newer_q;
  logic [$clog2(TIMEOUT_CYCLES)-1:0] timeout_count_q;
  logic [3:0] lost_track_q;
  logic [3:0] lost_cluster_q;

  logic next_valid_q;
  logic [1:0] next_track_slot_q;
  logic [1:0] next_cluster_slot_q;
  logic [11:0] next_bx_q;
  logic [3:0] next_lost_track_q;
  logic [3:0] next_lost_cluster_q;

  logic active_q;
  logic empty_q;
  logic [1:0] track_slot_q;
  logic [1:0] cluster_slot_q;
  logic [7:0] track_count_q;
  logic [3:0] group_q;
  logic [4:0] cluster_q;
  logic [3:0] last_group_q;
  logic [4:0] last_cluster_q;
  logic [EVENT_INFO_WIDTH-1:0] event_q;

  logic release_q;
  logic [1:0] release_track_slot_q;
  logic [1:0] release_cluster_slot_q;

  logic signed [12:0] bx_difference;
  logic track_newer;
  logic pair_now;
  logic drop_track_now;
  logic drop_cluster_now;
  logic timeout_waiting;
  logic timeout_now;
  logic at_last_group;
  logic at_last_cluster;
  logic issue_last;
  logic start_now;
  logic [7:0] start_track_count;
  logic [4:0] start_cluster_count;
  logic [3:0] start_last_group;
  logic [4:0] start_last_cluster;

  // Register the numbers of the oldest waiting events, then compare them. A result
  // is used only while both events have stayed at the heads since they were taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      heads_stable_q <= 1'b0;
      compare_ready_q <= 1'b0;
    end else begin
      heads_stable_q <= track_head_valid & cluster_head_valid & ~track_consume & ~cluster_consume;
      compare_ready_q <= heads_stable_q & ~track_consume & ~cluster_consume;
    end
  end

  always_ff @(posedge clk) begin
    track_bx_q <= track_head_bx;
    cluster_bx_q <= cluster_head_bx;
  end

  assign bx_difference = $signed({1'b0, track_bx_q}) - $signed({1'b0, cluster_bx_q});

  // Age is the difference modulo the orbit. Header numbers past 3563 can reach beyond
  // one orbit, hence the third range.
  assign track_newer = (bx_difference > 13'sd0 && bx_difference < HALF_ORBIT)
                     || (bx_difference > -ORBIT && bx_difference < -HALF_ORBIT)
                     || (bx_difference > ORBIT);

  always_ff @(posedge clk) begin
    bx_equal_q <= track_bx_q == cluster_bx_q;
    track_newer_q <= track_newer;
  end

  // pair equal numbers, drop the older event otherwise
  assign pair_now = compare_ready_q & bx_equal_q & ~next_valid_q;
  assign drop_track_now = compare_ready_q & ~bx_equal_q & ~track_newer_q;
  assign drop_cluster_now = (compare_ready_q & ~bx_equal_q & track_newer_q) | timeout_now;

  assign track_consume = pair_now | drop_track_now;
  assign track_drop = drop_track_now;
  assign cluster_consume = pair_now | drop_cluster_now;
  assign cluster_drop = drop_cluster_now;

  // drop a cluster event ahead of a load when its tracks never come
  assign timeout_waiting = load_pending & cluster_head_valid & ~track_head_valid;
  assign timeout_now = timeout_waiting & (timeout_count_q == $bits(timeout_count_q)'(TIMEOUT_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n || !timeout_waiting || timeout_now) begin
      timeout_count_q <= '0;
    end else begin
      timeout_count_q <= timeout_count_q + 1'b1;
    end
  end

  // count dropped events until the next pairing
  always_ff @(posedge clk) begin
    if (!rst_n || pair_now) begin
      lost_track_q <= '0;
      lost_cluster_q <= '0;
    end else begin
      if (drop_track_now && lost_track_q != 4'd15) begin
        lost_track_q <= lost_track_q + 4'd1;
      end
      if (drop_cluster_now && lost_cluster_q != 4'd15) begin
        lost_cluster_q <= lost_cluster_q + 4'd1;
      end
    end
  end

  // hold the paired event until it can start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid_q <= 1'b0;
    end else if (pair_now) begin
      next_valid_q <= 1'b1;
    end else if (start_now) begin
      next_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_now) begin
      next_track_slot_q <= track_head_slot;
      next_cluster_slot_q <= cluster_head_slot;
      next_bx_q <= track_head_bx;
      next_lost_track_q <= lost_track_q;
      next_lost_cluster_q <= lost_cluster_q;
    end
  end

  // start when both streams are complete and the previous event issues its last pair
  assign at_last_group = group_q == last_group_q;
  assign at_last_cluster = cluster_q == last_cluster_q;
  assign issue_last = active_q & at_last_group & at_last_cluster;
  assign start_now = next_valid_q
                   & track_complete[next_track_slot_q]
                   & cluster_complete[next_cluster_slot_q]
                   & (~active_q | issue_last);

  assign start_track_count = track_count[next_track_slot_q];
  assign start_cluster_count = cluster_count[next_cluster_slot_q];

  // G - 1 groups and C - 1 clusters, 0 for an event without tracks or clusters
  assign start_last_group = (start_track_count == 8'd0) ? 4'd0 : 4'((start_track_count - 8'd1) >> 3);
  assign start_last_cluster = (start_cluster_count == 5'd0) ? 5'd0 : start_cluster_count - 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else if (start_now) begin
      active_q <= 1'b1;
    end else if (issue_last) begin
      active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      empty_q <= start_cluster_count == 5'd0;
      track_slot_q <= next_track_slot_q;
      cluster_slot_q <= next_cluster_slot_q;
      track_count_q <= start_track_count;
      group_q <= '0;
      cluster_q <= '0;
      last_group_q <= start_last_group;
      last_cluster_q <= start_last_cluster;
      event_q <= {
        next_bx_q,
        next_lost_track_q,
        next_lost_cluster_q,
        track_truncated[next_track_slot_q] | cluster_truncated[next_cluster_slot_q],
        ~loaded,
        cluster_overflow[next_cluster_slot_q],
        track_overflow[next_track_slot_q]
      };
    end else if (active_q) begin
      if (at_last_group) begin
        group_q <= '0;
        cluster_q <= cluster_q + 5'd1;
      end else begin
        group_q <= group_q + 4'd1;
      end
    end
  end

  // Release both slots in the cycle that reads the last pair's tracks, one cycle after
  // its cluster, so that a new event can never write ahead of that read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_q <= 1'b0;
    end else begin
      release_q <= issue_last;
    end
  end

  always_ff @(posedge clk) begin
    release_track_slot_q <= track_slot_q;
    release_cluster_slot_q <= cluster_slot_q;
  end

  assign release_valid = release_q;
  assign release_track_slot = release_track_slot_q;
  assign release_cluster_slot = release_cluster_slot_q;

  assign events_idle = ~cluster_head_valid & ~next_valid_q & ~active_q;

  // pair outputs
  assign cluster_read_enable = active_q & ~empty_q;
  assign cluster_read_addr = {cluster_slot_q, cluster_q};
  assign issue_active = active_q;
  assign issue_empty = empty_q;
  assign issue_track_slot = track_slot_q;
  assign issue_group = group_q;
  assign issue_cluster = cluster_q;
  assign issue_last_group = at_last_group;
  assign issue_last_cluster = at_last_cluster;
  assign issue_event = event_q;

  for (genvar j = 0; j < NUM_TILES; j++) begin : g_valid
    assign issue_valid[j] = active_q & ~empty_q & ({1'b0, group_q, 3'(j)} < track_count_q);
  end

endmodule
