// egid top partition

module egid
  import egid_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // track stream
  input  logic trk_valid,
  input  logic [63:0] trk_data,
  output logic trk_ready,

  // cluster stream
  input  logic clu_valid,
  input  logic [63:0] clu_data,
  output logic clu_ready,

  // candidates
  output logic cand_valid,
  output logic [63:0] cand_data,
  output logic cand_last,

  // pass-through bus
  input  logic [255:0] pass_in,
  output logic [255:0] pass_out,

  // test
  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int PAIR_INDEX_WIDTH = 4 + 5 + 3 + 14 + EVENT_INFO_WIDTH;

  // reset
  logic ready_allow;
  logic [NUM_COLUMNS-1:0] column_rst_n;
  logic [NUM_TILES-1:0] tile_rst_n;

  // track feeder
  logic [63:0] track_word;
  logic track_write_valid;
  logic [1:0] track_write_slot;
  logic [6:0] track_write_index;
  logic [1:0] track_head_slot;
  logic track_head_valid;
  logic [11:0] track_head_bx;
  logic [NUM_SLOTS-1:0] track_complete;
  logic [NUM_SLOTS-1:0] track_overflow;
  logic [NUM_SLOTS-1:0] track_truncated;
  logic [NUM_SLOTS-1:0][7:0] track_count;
  logic track_consume;
  logic track_drop;

  // cluster feeder
  logic cluster_word_valid;
  logic [63:0] cluster_word;
  logic cluster_write_valid;
  logic [1:0] cluster_write_slot;
  logic [4:0] cluster_write_index;
  logic [1:0] cluster_head_slot;
  logic cluster_head_valid;
  logic [11:0] cluster_head_bx;
  logic [NUM_SLOTS-1:0] cluster_complete;
  logic [NUM_SLOTS-1:0] cluster_overflow;
  logic [NUM_SLOTS-1:0] cluster_truncated;
  logic [NUM_SLOTS-1:0][4:0] cluster_count;
  logic cluster_consume;
  logic cluster_drop;

  // slot release
  logic release_valid;
  logic [1:0] release_track_slot;
  logic [1:0] release_cluster_slot;

  // configuration
  logic tree_write;
  logic [6:0] tree_write_addr;
  logic [63:0] tree_write_data;
  logic tree_read;
  logic [6:0] tree_read_addr;
  logic [63:0] tree_read_data;
  logic load_request;
  logic load_image;
  logic load_pending;
  logic loaded;
  logic events_idle;
  logic broadcast_busy;
  logic delay_busy;
  logic [NUM_COLUMNS-1:0] load_valid;
  logic [NUM_COLUMNS-1:0][6:0] load_addr;
  logic [NUM_COLUMNS-1:0][31:0] load_data;

  // pair issue
  logic cluster_read_enable;
  logic [6:0] cluster_read_addr;
  logic [63:0] cluster_read_data;
  logic issue_active;
  logic issue_empty;
  logic [NUM_TILES-1:0] issue_valid;
  logic [1:0] issue_track_slot;
  logic [3:0] issue_group;
  logic [4:0] issue_cluster;
  logic issue_last_group;
  logic issue_last_cluster;
  logic [EVENT_INFO_WIDTH-1:0] issue_event;

  // track banks
  logic [NUM_TILES-1:0] track_write_enable;
  logic track_read_enable;
  logic [5:0] track_read_addr;
  logic [NUM_TILES-1:0][63:0] track_read_data;

  // tiles
  logic [NUM_TILES-1:0] pair_valid;
  logic [NUM_TILES-1:0][63:0] pair_track;
  logic [NUM_TILES-1:0][63:0] pair_cluster;
  logic [NUM_TILES-1:0] score_valid;
  logic [NUM_TILES-1:0][SCORE_WIDTH-1:0] score_value;

  // pair index beside the tiles and the argmax
  logic tile_active;
  logic tile_empty;
  logic [3:0] tile_group;
  logic [4:0] tile_cluster;
  logic tile_last_group;
  logic tile_last_cluster;
  logic [13:0] tile_energy;
  logic [EVENT_INFO_WIDTH-1:0] tile_event;
  logic [PAIR_INDEX_WIDTH-1:0] tile_index;
  logic score_active;
  logic [PAIR_INDEX_WIDTH-1:0] score_index;

  // best pair of each cycle
  logic best_valid;
  logic [SCORE_WIDTH-1:0] best_score;
  logic [2:0] best_tile;
  logic best_active;
  logic [PAIR_INDEX_WIDTH-1:0] best_index;
  logic best_empty;
  logic [3:0] best_group;
  logic [4:0] best_cluster;
  logic best_last_group;
  logic best_last_cluster;
  logic [13:0] best_energy;
  logic [EVENT_INFO_WIDTH-1:0] best_event;

  egid_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .ready_allow(ready_allow),
    .column_rst_n(column_rst_n),
    .tile_rst_n(tile_rst_n)
  );

  egid_passthrough u_passthrough (
    .clk(clk),
    .pass_in(pass_in),
    .pass_out(pass_out)
  );

  // stream feeders
  egid_feeder #(
    .MAX_ITEMS(MAX_TRACKS),
    .CONFIG_STREAM(1'b0)
  ) u_track_feeder (
    .clk(clk),
    .rst_n(column_rst_n[0]),
    .ready_allow(ready_allow),
    .load_pending(1'b0),
    .stream_valid(trk_valid),
    .stream_data(trk_data),
    .stream_ready(trk_ready),
    .word_valid(),
    .word(track_word),
    .write_valid(track_write_valid),
    .write_slot(track_write_slot),
    .write_index(track_write_index),
    .head_slot(track_head_slot),
    .head_valid(track_head_valid),
    .head_bx(track_head_bx),
    .slot_complete(track_complete),
    .slot_overflow(track_overflow),
    .slot_truncated(track_truncated),
    .slot_count(track_count),
    .consume(track_consume),
    .consume_drop(track_drop),
    .release_valid(release_valid),
    .release_slot(release_track_slot)
  );

  egid_feeder #(
    .MAX_ITEMS(MAX_CLUSTERS),
    .CONFIG_STREAM(1'b1)
  ) u_cluster_feeder (
    .clk(clk),
    .rst_n(column_rst_n[0]),
    .ready_allow(ready_allow),
    .load_pending(load_pending),
    .stream_valid(clu_valid),
    .stream_data(clu_data),
    .stream_ready(clu_ready),
    .word_valid(cluster_word_valid),
    .word(cluster_word),
    .write_valid(cluster_write_valid),
    .write_slot(cluster_write_slot),
    .write_index(cluster_write_index),
    .head_slot(cluster_head_slot),
    .head_valid(cluster_head_valid),
    .head_bx(cluster_head_bx),
    .slot_complete(cluster_complete),
    .slot_overflow(cluster_overflow),
    .slot_truncated(cluster_truncated),
    .slot_count(cluster_count),
    .consume(cluster_consume),
    .consume_drop(cluster_drop),
    .release_valid(release_valid),
    .release_slot(release_cluster_slot)
  );

  // configuration
  egid_config_decoder u_config_decoder (
    .clk(clk),
    .rst_n(column_rst_n[0]),
    .word_valid(cluster_word_valid),
    .word(cluster_word),
    .memory_write(tree_write),
    .memory_write_addr(tree_write_addr),
    .memory_write_data(tree_write_data),
    .load_request(load_request),
    .load_image(load_image)
  );

  egid_tree_mem u_tree_mem (
    .clk(clk),
    .rst_n(rst_n),
    .write_enable(tree_write),
    .write_addr(tree_write_addr),
    .write_data(tree_write_data),
    .read_enable(tree_read),
    .read_addr(tree_read_addr),
    .read_data(tree_read_data)
  );

  egid_load_sequencer u_load_sequencer (
    .clk(clk),
    .rst_n(column_rst_n[1]),
    .load_request(load_request),
    .load_image(load_image),
    .events_idle(events_idle),
    .pipeline_busy(broadcast_busy | delay_busy),
    .memory_read(tree_read),
    .memory_read_addr(tree_read_addr),
    .memory_read_data(tree_read_data),
    .load_pending(load_pending),
    .loaded(loaded),
    .load_valid(load_valid),
    .load_addr(load_addr),
    .load_data(load_data)
  );

  // event scheduler
  egid_scheduler u_scheduler (
    .clk(clk),
    .rst_n(column_rst_n[0]),
    .track_head_slot(track_head_slot),
    .track_head_valid(track_head_valid),
    .track_head_bx(track_head_bx),
    .track_complete(track_complete),
    .track_overflow(track_overflow),
    .track_truncated(track_truncated),
    .track_count(track_count),
    .track_consume(track_consume),
    .track_drop(track_drop),
    .cluster_head_slot(cluster_head_slot),
    .cluster_head_valid(cluster_head_valid),
    .cluster_head_bx(cluster_head_bx),
    .cluster_complete(cluster_complete),
    .cluster_overflow(cluster_overflow),
    .cluster_truncated(cluster_truncated),
    .cluster_count(cluster_count),
    .cluster_consume(cluster_consume),
    .cluster_drop(cluster_drop),
    .release_valid(release_valid),
    .release_track_slot(release_track_slot),
    .release_cluster_slot(release_cluster_slot),
    .loaded(loaded),
    .load_pending(load_pending),
    .events_idle(events_idle),
    .cluster_read_enable(cluster_read_enable),
    .cluster_read_addr(cluster_read_addr),
    .issue_active(issue_active),
    .issue_empty(issue_empty),
    .issue_valid(issue_valid),
    .issue_track_slot(issue_track_slot),
    .issue_group(issue_group),
    .issue_cluster(issue_cluster),
    .issue_last_group(issue_last_group),
    .issue_last_cluster(issue_last_cluster),
    .issue_event(issue_event)
  );

  // event memories
  egid_cluster_buf u_cluster_buf (
    .clk(clk),
    .rst_n(rst_n),
    .write_enable(cluster_write_valid),
    .write_addr({cluster_write_slot, cluster_write_index}),
    .write_data(cluster_word),
    .read_enable(cluster_read_enable),
    .read_addr(cluster_read_addr),
    .read_data(cluster_read_data)
  );

  // track t goes to bank t mod 8
  for (genvar j = 0; j < NUM_TILES; j++) begin : g_bank_select
    assign track_write_enable[j] = track_write_valid & (track_write_index[2:0] == 3'(j));
  end

  egid_track_bank u_track_bank_0 (
    .clk(clk),
    .rst_n(rst_n),
    .write_enable(track_write_enable[0]),
    .write_addr({track_write_slot, track_write_index[6:3]}),
    .write_data(track_word),
    .read_enable(track_read_enable),
    .read_addr(track_read_addr),
    .read_data(track_read_data[0])
  );

  egid_track_bank u_track_bank_1 (
    .clk(clk),
    .rst_n(rst_n),
    .write_enable(track_write_enable[1]),
    .write_addr({track_write_slot, track_write_index[6:3]}),
    .write_data(track_word),
    .read_enable(track_read_enable),
    .read_addr(track_read_addr),
    .read_data(track_read_data[1])
  );

  egid_track_bank u_track_bank_2 (
    .clk(clk),
    .rst_n(rst_n),
    .write_enable(track_write_enable[2]),
    .write_addr({track_write_slot, track_write_index[6:3]}),
    .write_data(track_word),
    .read_enable(track_read_enable),
    .read_addr(track_read_addr),
    .read_data(track_read_data[2])
  );

  egid_track_bank u_track_bank_3 (
    .clk(clk),
    .rst_n(rst_n),
    .write_enable(track_write_enable[3]),
    .write_addr({track_write_slot, track_write_index[6:3]}),
    .write_data(track_word),
    .read_enable(track_read_enable),
    .read_addr(track_read_addr),
    .read_data(track_read_data[3])
  );

  egid_track_bank u_track_bank_4 (
    .clk(clk),
    .rst_n(rst_n),
    .write_enable(track_write_enable[4]),
    .write_addr({track_write_slot, track_write_index[6:3]}),
    .write_data(track_word),
    .read_enable(track_read_enable),
    .read_addr(track_read_addr),
    .read_data(track_read_data[4])
  );

  egid_track_bank u_track_bank_5 (
    .clk(clk),
    .rst_n(rst_n),
    .write_enable(track_write_enable[5]),
    .write_addr({track_write_slot, track_write_index[6:3]}),
    .write_data(track_word),
    .read_enable(track_read_enable),
    .read_addr(track_read_addr),
    .read_data(track_read_data[5])
  );

  egid_track_bank u_track_bank_6 (
    .clk(clk),
    .rst_n(rst_n),
    .write_enable(track_write_enable[6]),
    .write_addr({track_write_slot, track_write_index[6:3]}),
    .write_data(track_word),
    .read_enable(track_read_enable),
    .read_addr(track_read_addr),
    .read_data(track_read_data[6])
  );

  egid_track_bank u_track_bank_7 (
    .clk(clk),
    .rst_n(rst_n),
    .write_enable(track_write_enable[7]),
    .write_addr({track_write_slot, track_write_index[6:3]}),
    .write_data(track_word),
    .read_enable(track_read_enable),
    .read_addr(track_read_addr),
    .read_data(track_read_data[7])
  );

  // cluster broadcast and track read
  egid_broadcast u_broadcast (
    .clk(clk),
    .rst_n(column_rst_n[0]),
    .issue_active(issue_active),
    .issue_empty(issue_empty),
    .issue_valid(issue_valid),
    .issue_track_slot(issue_track_slot),
    .issue_group(issue_group),
    .issue_cluster(issue_cluster),
    .issue_last_group(issue_last_group),
    .issue_last_cluster(issue_last_cluster),
    .issue_event(issue_event),
    .cluster_read_data(cluster_read_data),
    .track_read_enable(track_read_enable),
    .track_read_addr(track_read_addr),
    .track_read_data(track_read_data),
    .pair_valid(pair_valid),
    .pair_track(pair_track),
    .pair_cluster(pair_cluster),
    .tile_active(tile_active),
    .tile_empty(tile_empty),
    .tile_group(tile_group),
    .tile_cluster(tile_cluster),
    .tile_last_group(tile_last_group),
    .tile_last_cluster(tile_last_cluster),
    .tile_energy(tile_energy),
    .tile_event(tile_event),
    .busy(broadcast_busy)
  );

  // scoring tiles
  egid_tile u_tile_0 (
    .clk(clk),
    .rst_n(tile_rst_n[0]),
    .pair_valid(pair_valid[0]),
    .pair_track(pair_track[0]),
    .pair_cluster(pair_cluster[0]),
    .score_valid(score_valid[0]),
    .score_value(score_value[0]),
    .load_valid(load_valid[0]),
    .load_addr(load_addr[0]),
    .load_data(load_data[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(2'b00),
    .scan_out()
  );

  egid_tile u_tile_1 (
    .clk(clk),
    .rst_n(tile_rst_n[1]),
    .pair_valid(pair_valid[1]),
    .pair_track(pair_track[1]),
    .pair_cluster(pair_cluster[1]),
    .score_valid(score_valid[1]),
    .score_value(score_value[1]),
    .load_valid(load_valid[1]),
    .load_addr(load_addr[1]),
    .load_data(load_data[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(2'b00),
    .scan_out()
  );

  egid_tile u_tile_2 (
    .clk(clk),
    .rst_n(tile_rst_n[2]),
    .pair_valid(pair_valid[2]),
    .pair_track(pair_track[2]),
    .pair_cluster(pair_cluster[2]),
    .score_valid(score_valid[2]),
    .score_value(score_value[2]),
    .load_valid(load_valid[2]),
    .load_addr(load_addr[2]),
    .load_data(load_data[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(2'b00),
    .scan_out()
  );

  egid_tile u_tile_3 (
    .clk(clk),
    .rst_n(tile_rst_n[3]),
    .pair_valid(pair_valid[3]),
    .pair_track(pair_track[3]),
    .pair_cluster(pair_cluster[3]),
    .score_valid(score_valid[3]),
    .score_value(score_value[3]),
    .load_valid(load_valid[3]),
    .load_addr(load_addr[3]),
    .load_data(load_data[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(2'b00),
    .scan_out()
  );

  egid_tile u_tile_4 (
    .clk(clk),
    .rst_n(tile_rst_n[4]),
    .pair_valid(pair_valid[4]),
    .pair_track(pair_track[4]),
    .pair_cluster(pair_cluster[4]),
    .score_valid(score_valid[4]),
    .score_value(score_value[4]),
    .load_valid(load_valid[0]),
    .load_addr(load_addr[0]),
    .load_data(load_data[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(2'b00),
    .scan_out()
  );

  egid_tile u_tile_5 (
    .clk(clk),
    .rst_n(tile_rst_n[5]),
    .pair_valid(pair_valid[5]),
    .pair_track(pair_track[5]),
    .pair_cluster(pair_cluster[5]),
    .score_valid(score_valid[5]),
    .score_value(score_value[5]),
    .load_valid(load_valid[1]),
    .load_addr(load_addr[1]),
    .load_data(load_data[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(2'b00),
    .scan_out()
  );

  egid_tile u_tile_6 (
    .clk(clk),
    .rst_n(tile_rst_n[6]),
    .pair_valid(pair_valid[6]),
    .pair_track(pair_track[6]),
    .pair_cluster(pair_cluster[6]),
    .score_valid(score_valid[6]),
    .score_value(score_value[6]),
    .load_valid(load_valid[2]),
    .load_addr(load_addr[2]),
    .load_data(load_data[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(2'b00),
    .scan_out()
  );

  egid_tile u_tile_7 (
    .clk(clk),
    .rst_n(tile_rst_n[7]),
    .pair_valid(pair_valid[7]),
    .pair_track(pair_track[7]),
    .pair_cluster(pair_cluster[7]),
    .score_valid(score_valid[7]),
    .score_value(score_value[7]),
    .load_valid(load_valid[3]),
    .load_addr(load_addr[3]),
    .load_data(load_data[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(2'b00),
    .scan_out()
  );

  // delay the pair index by the tile latency
  assign tile_index = {
    tile_group,
    tile_cluster,
    tile_last_group,
    tile_last_cluster,
    tile_empty,
    tile_energy,
    tile_event
  };

  egid_pair_delay #(
    .DEPTH(TILE_LATENCY),
    .WIDTH(PAIR_INDEX_WIDTH)
  ) u_pair_delay (
    .clk(clk),
    .rst_n(column_rst_n[2]),
    .in_active(tile_active),
    .in_index(tile_index),
    .out_active(score_active),
    .out_index(score_index),
    .busy(delay_busy)
  );

  // best tile, then best track of each cluster
  egid_argmax #(
    .INDEX_WIDTH(PAIR_INDEX_WIDTH)
  ) u_argmax (
    .clk(clk),
    .rst_n(column_rst_n[2]),
    .score_valid(score_valid),
    .score_value(score_value),
    .in_active(score_active),
    .in_index(score_index),
    .best_valid(best_valid),
    .best_score(best_score),
    .best_tile(best_tile),
    .out_active(best_active),
    .out_index(best_index)
  );

  assign {
    best_group,
    best_cluster,
    best_last_group,
    best_last_cluster,
    best_empty,
    best_energy,
    best_event
  } = best_index;

  egid_candidate u_candidate (
    .clk(clk),
    .rst_n(column_rst_n[3]),
    .best_valid(best_valid),
    .best_score(best_score),
    .best_tile(best_tile),
    .active(best_active),
    .empty(best_empty),
    .group(best_group),
    .cluster(best_cluster),
    .last_group(best_last_group),
    .last_cluster(best_last_cluster),
    .energy(best_energy),
    .event_info(best_event),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .cand_last(cand_last)
  );

  // Scan chains are stitched in the netlist.
  assign scan_out = '0;

endmodule
