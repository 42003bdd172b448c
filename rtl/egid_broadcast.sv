// cluster broadcast and track read pipeline

module egid_broadcast
  import egid_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // pair from the scheduler
  input  logic issue_active,
  input  logic issue_empty,
  input  logic [NUM_TILES-1:0] issue_valid,
  input  logic [1:0] issue_track_slot,
  input  logic [3:0] issue_group,
  input  logic [4:0] issue_cluster,
  input  logic issue_last_group,
  input  logic issue_last_cluster,
  input  logic [EVENT_INFO_WIDTH-1:0] issue_event,

  // memories
  input  logic [63:0] cluster_read_data,
  output logic track_read_enable,
  output logic [5:0] track_read_addr,
  input  logic [NUM_TILES-1:0][63:0] track_read_data,

  // tile inputs
  output logic [NUM_TILES-1:0] pair_valid,
  output logic [NUM_TILES-1:0][63:0] pair_track,
  output logic [NUM_TILES-1:0][63:0] pair_cluster,

  // pair index, aligned with the tile inputs
  output logic tile_active,
  output logic tile_empty,
  output logic [3:0] tile_group,
  output logic [4:0] tile_cluster,
  output logic tile_last_group,
  output logic tile_last_cluster,
  output logic [13:0] tile_energy,
  output logic [EVENT_INFO_WIDTH-1:0] tile_event,
  output logic busy
);

  // read stage, cluster buffer output and track bank address
  logic read_active_q;
  logic read_empty_q;
  logic [NUM_TILES-1:0] read_valid_q;
  logic [3:0] read_group_q;
  logic [4:0] read_cluster_q;
  logic read_last_group_q;
  logic read_last_cluster_q;
  logic [EVENT_INFO_WIDTH-1:0] read_event_q;
  logic track_read_enable_q;
  logic [5:0] track_read_addr_q;

  // cluster stage, cluster word and track bank output
  logic cluster_active_q;
  logic cluster_empty_q;
  logic [NUM_TILES-1:0] cluster_valid_q;
  logic [3:0] cluster_group_q;
  logic [4:0] cluster_index_q;
  logic cluster_last_group_q;
  logic cluster_last_cluster_q;
  logic [EVENT_INFO_WIDTH-1:0] cluster_event_q;
  logic [63:0] cluster_word_q;

  // tile stage, one cluster copy per column
  logic tile_active_q;
  logic tile_empty_q;
  logic [NUM_TILES-1:0] pair_valid_q;
  logic [NUM_TILES-1:0][63:0] track_word_q;
  logic [NUM_COLUMNS-1:0][63:0] column_cluster_q;
  logic [3:0] tile_group_q;
  logic [4:0] tile_cluster_q;
  logic tile_last_group_q;
  logic tile_last_cluster_q;
  logic [13:0] tile_energy_q;
  logic [EVENT_INFO_WIDTH-1:0] tile_event_q;

  // The cluster word crosses the spine through one more register than a track word,
  // so the banks are read a cycle after the cluster buffer and both words reach the
  // tile inputs on the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active_q <= 1'b0;
      read_valid_q <= '0;
      track_read_enable_q <= 1'b0;
    end else begin
      read_active_q <= issue_active;
      read_valid_q <= issue_valid;
      track_read_enable_q <= issue_active & ~issue_empty;
    end
  end

  always_ff @(posedge clk) begin
    read_empty_q <= issue_empty;
    read_group_q <= issue_group;
    read_cluster_q <= issue_cluster;
    read_last_group_q <= issue_last_group;
    read_last_cluster_q <= issue_last_cluster;
    read_event_q <= issue_event;
    track_read_addr_q <= {issue_track_slot, issue_group};
  end

  // register the cluster word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cluster_active_q <= 1'b0;
      cluster_valid_q <= '0;
    end else begin
      cluster_active_q <= read_active_q;
      cluster_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    cluster_empty_q <= read_empty_q;
    cluster_group_q <= read_group_q;
    cluster_index_q <= read_cluster_q;
    cluster_last_group_q <= read_last_group_q;
    cluster_last_cluster_q <= read_last_cluster_q;
    cluster_event_q <= read_event_q;
    cluster_word_q <= cluster_read_data;
  end

  // register the tile inputs near each tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_active_q <= 1'b0;
      pair_valid_q <= '0;
    end else begin
      tile_active_q <= cluster_active_q;
      pair_valid_q <= cluster_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    track_word_q <= track_read_data;
    for (int k = 0; k < NUM_COLUMNS; k++) begin
      column_cluster_q[k] <= cluster_word_q;
    end
    tile_empty_q <= cluster_empty_q;
    tile_group_q <= cluster_group_q;
    tile_cluster_q <= cluster_index_q;
    tile_last_group_q <= cluster_last_group_q;
    tile_last_cluster_q <= cluster_last_cluster_q;
    tile_energy_q <= cluster_word_q[61:48];
    tile_event_q <= cluster_event_q;
  end

  assign track_read_enable = track_read_enable_q;
  assign track_read_addr = track_read_addr_q;

  assign pair_valid = pair_valid_q;
  assign pair_track = track_word_q;
  for (genvar j = 0; j < NUM_TILES; j++) begin : g_cluster
    assign pair_cluster[j] = column_cluster_q[j % NUM_COLUMNS];
  end

  assign tile_active = tile_active_q;
  assign tile_empty = tile_empty_q;
  assign tile_group = tile_group_q;
  assign tile_cluster = tile_cluster_q;
  assign tile_last_group = tile_last_group_q;
  assign tile_last_cluster = tile_last_cluster_q;
  assign tile_energy = tile_energy_q;
  assign tile_event = tile_event_q;

  assign busy = read_active_q | cluster_active_q | tile_active_q;

endmodule
