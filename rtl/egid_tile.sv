// egid scoring tile

module egid_tile
  import egid_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pair_valid,
  // the type bits 63:62 are not read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]            pair_track,
  input  logic [63:0]            pair_cluster,
  // verilator lint_on UNUSEDSIGNAL
  output logic                   score_valid,
  output logic [SCORE_WIDTH-1:0] score_value,
  input  logic                   load_valid,
  input  logic [6:0]             load_addr,
  input  logic [31:0]            load_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [1:0]             scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]             scan_out
);

  // Stage numbers below count register stages from the input registers (T0)
  // to the score registers (T11), so a pair takes TILE_LATENCY cycles, and
  // rst_n passes one input register, as TILE_RESET_DEPTH states.
  if (TILE_LATENCY != 12 || TILE_RESET_DEPTH != 1) begin : g_stage_check
    $error("egid_tile stages differ from TILE_LATENCY or TILE_RESET_DEPTH");
  end

  // chains are stitched in the netlist
  assign scan_out = '0;

  // input registers
  logic        rst_n_t0;
  logic        pair_valid_t0;
  logic [61:0] track_t0;
  logic [61:0] cluster_t0;
  logic        load_valid_q;
  logic [6:0]  load_addr_q;
  logic [31:0] load_data_q;

  egid_tile_input_regs u_input_regs (
    .clk          (clk),
    .rst_n        (rst_n),
    .pair_valid   (pair_valid),
    .pair_track   (pair_track[61:0]),
    .pair_cluster (pair_cluster[61:0]),
    .load_valid   (load_valid),
    .load_addr    (load_addr),
    .load_data    (load_data),
    .rst_n_q      (rst_n_t0),
    .pair_valid_q (pair_valid_t0),
    .track_q      (track_t0),
    .cluster_q    (cluster_t0),
    .load_valid_q (load_valid_q),
    .load_addr_q  (load_addr_q),
    .load_data_q  (load_data_q)
  );

  // track and cluster fields
  logic [13:0] track_pt;
  logic [11:0] track_eta;
  logic [11:0] track_phi;
  logic [9:0]  track_chi2;
  logic [3:0]  track_hits;
  logic [9:0]  track_z0;
  logic [13:0] cluster_energy;
  logic [11:0] cluster_eta;
  logic [11:0] cluster_phi;
  logic [7:0]  cluster_hoe;
  logic [7:0]  cluster_width;
  logic [7:0]  cluster_iso;

  assign track_pt = track_t0[61:48];
  assign track_eta = track_t0[47:36];
  assign track_phi = track_t0[35:24];
  assign track_chi2 = track_t0[23:14];
  assign track_hits = track_t0[13:10];
  assign track_z0 = track_t0[9:0];
  assign cluster_energy = cluster_t0[61:48];
  assign cluster_eta = cluster_t0[47:36];
  assign cluster_phi = cluster_t0[35:24];
  assign cluster_hoe = cluster_t0[23:16];
  assign cluster_width = cluster_t0[15:8];
  assign cluster_iso = cluster_t0[7:0];

  // node and setting registers
  logic [NUM_TREES-1:0][NODES_PER_TREE-1:0][3:0]               node_select;
  logic [NUM_TREES-1:0][NODES_PER_TREE-1:0][FEATURE_WIDTH-1:0] node_threshold;
  logic [NUM_TREES-1:0][LEAVES_PER_TREE-1:0][7:0]              leaf_value;
  logic [11:0]                                                 win_eta;
  logic [11:0]                                                 win_phi;
  logic [2:0][9:0]                                             chi2_edge;
  logic [1:0][3:0]                                             hits_min;

  egid_tile_load_regs u_load_regs (
    .clk            (clk),
    .test_mode      (test_mode),
    .load_valid     (load_valid_q),
    .load_addr      (load_addr_q),
    .load_data      (load_data_q),
    .node_select    (node_select),
    .node_threshold (node_threshold),
    .leaf_value     (leaf_value),
    .win_eta_q      (win_eta),
    .win_phi_q      (win_phi),
    .chi2_edge_q    (chi2_edge),
    .hits_min_q     (hits_min)
  );

  // residuals and window, T1 to T2
  logic [11:0] deta_t2;
  logic [11:0] dphi_t2;
  logic [10:0] adeta_t2;
  logic [10:0] adphi_t2;
  logic        in_window_t2;

  egid_tile_residual u_residual (
    .clk         (clk),
    .track_eta   (track_eta),
    .track_phi   (track_phi),
    .cluster_eta (cluster_eta),
    .cluster_phi (cluster_phi),
    .win_eta     (win_eta),
    .win_phi     (win_phi),
    .deta_q      (deta_t2),
    .dphi_q      (dphi_t2),
    .adeta_q     (adeta_t2),
    .adphi_q     (adphi_t2),
    .in_window   (in_window_t2)
  );

  // quality code, T1
  logic [3:0] quality_t1;

  egid_tile_quality u_quality (
    .clk       (clk),
    .chi2      (track_chi2),
    .hits      (track_hits),
    .chi2_edge (chi2_edge),
    .hits_min  (hits_min),
    .quality_q (quality_t1)
  );

  // pt and energy features, T1
  logic [10:0] pt_feature_t1;
  logic [10:0] energy_feature_t1;

  egid_tile_scale u_scale (
    .clk              (clk),
    .pt               (track_pt[13:2]),
    .energy           (cluster_energy[13:2]),
    .pt_feature_q     (pt_feature_t1),
    .energy_feature_q (energy_feature_t1)
  );

  // inverse pT, T1 to T4
  logic [12:0] reciprocal_t4;
  logic [3:0]  lead_t4;
  logic [13:0] energy_t4;

  egid_tile_inverse_pt u_inverse_pt (
    .clk          (clk),
    .pt           (track_pt),
    .reciprocal_q (reciprocal_t4),
    .lead_q       (lead_t4)
  );

  egid_tile_delay #(.WIDTH(14), .DEPTH(4)) u_energy_delay (
    .clk      (clk),
    .data_in  (cluster_energy),
    .data_out (energy_t4)
  );

  // E/p, T5 to T6
  logic [9:0] eop_t6;

  egid_tile_eop u_eop (
    .clk        (clk),
    .energy     (energy_t4),
    .reciprocal (reciprocal_t4),
    .lead       (lead_t4),
    .eop_q      (eop_t6)
  );

  // align every feature to T6
  logic [11:0] deta_t6;
  logic [11:0] dphi_t6;
  logic [10:0] adeta_t6;
  logic [10:0] adphi_t6;
  logic [10:0] pt_feature_t6;
  logic [10:0] energy_feature_t6;
  logic [3:0]  quality_t6;
  logic [9:0]  chi2_t6;
  logic [3:0]  hits_t6;
  logic [11:0] track_eta_t6;
  logic [11:0] cluster_eta_t6;
  logic [7:0]  hoe_t6;
  logic [7:0]  width_t6;
  logic [7:0]  iso_t6;
  logic [9:0]  z0_t6;

  egid_tile_delay #(.WIDTH(46), .DEPTH(4)) u_residual_delay (
    .clk      (clk),
    .data_in  ({deta_t2, dphi_t2, adeta_t2, adphi_t2}),
    .data_out ({deta_t6, dphi_t6, adeta_t6, adphi_t6})
  );

  egid_tile_delay #(.WIDTH(26), .DEPTH(5)) u_code_delay (
    .clk      (clk),
    .data_in  ({pt_feature_t1, energy_feature_t1, quality_t1}),
    .data_out ({pt_feature_t6, energy_feature_t6, quality_t6})
  );

  egid_tile_delay #(.WIDTH(72), .DEPTH(6)) u_field_delay (
    .clk      (clk),
    .data_in  ({track_chi2, track_hits, track_eta, cluster_eta, cluster_hoe, cluster_width, cluster_iso, track_z0}),
    .data_out ({chi2_t6, hits_t6, track_eta_t6, cluster_eta_t6, hoe_t6, width_t6, iso_t6, z0_t6})
  );

  // feature slots
  logic [NUM_FEATURES-1:0][FEATURE_WIDTH-1:0] feature_t6;
  logic [NUM_FEATURES-1:0][FEATURE_WIDTH-1:0] feature_t7;

  assign feature_t6[0] = deta_t6;
  assign feature_t6[1] = dphi_t6;
  assign feature_t6[2] = 12'(adeta_t6);
  assign feature_t6[3] = 12'(adphi_t6);
  assign feature_t6[4] = 12'(eop_t6);
  assign feature_t6[5] = 12'(pt_feature_t6);
  assign feature_t6[6] = 12'(energy_feature_t6);
  assign feature_t6[7] = 12'(quality_t6);
  assign feature_t6[8] = 12'(chi2_t6);
  assign feature_t6[9] = 12'(hits_t6);
  assign feature_t6[10] = track_eta_t6;
  assign feature_t6[11] = cluster_eta_t6;
  assign feature_t6[12] = 12'(hoe_t6);
  assign feature_t6[13] = 12'(width_t6);
  assign feature_t6[14] = 12'(iso_t6);
  assign feature_t6[15] = 12'($signed(z0_t6));

  // feature registers, T7
  egid_tile_feature_regs u_feature_regs (
    .clk          (clk),
    .feature_next (feature_t6),
    .feature      (feature_t7)
  );

  // node compares, T8
  logic [NUM_TREES-1:0][NODES_PER_TREE-1:0] node_result_t8;

  egid_tile_node_array u_node_array (
    .clk            (clk),
    .feature        (feature_t7),
    .node_select    (node_select),
    .node_threshold (node_threshold),
    .node_result_q  (node_result_t8)
  );

  // leaf select, T9
  logic [NUM_TREES-1:0][7:0] leaf_t9;

  egid_tile_leaf_select u_leaf_select (
    .clk         (clk),
    .node_result (node_result_t8),
    .leaf_value  (leaf_value),
    .leaf_q      (leaf_t9)
  );

  // valid and window, T1 to T10
  logic pass_t10;

  egid_tile_valid u_valid (
    .clk        (clk),
    .rst_n      (rst_n_t0),
    .pair_valid (pair_valid_t0),
    .in_window  (in_window_t2),
    .pass_q     (pass_t10)
  );

  // score sum, T10 to T11
  egid_tile_score_sum u_score_sum (
    .clk           (clk),
    .rst_n         (rst_n_t0),
    .pass          (pass_t10),
    .leaf          (leaf_t9),
    .score_valid_q (score_valid),
    .score_q       (score_value)
  );

endmodule
