// node and setting registers

module egid_tile_load_regs
  import egid_pkg::*;
(
  input  logic                                                        clk,
  input  logic                                                        test_mode,
  input  logic                                                        load_valid,
  input  logic [6:0]                                                  load_addr,
  input  logic [31:0]                                                 load_data,
  output logic [NUM_TREES-1:0][NODES_PER_TREE-1:0][3:0]               node_select,
  output logic [NUM_TREES-1:0][NODES_PER_TREE-1:0][FEATURE_WIDTH-1:0] node_threshold,
  output logic [NUM_TREES-1:0][LEAVES_PER_TREE-1:0][7:0]              leaf_value,
  output logic [11:0]                                                 win_eta_q,
  output logic [11:0]                                                 win_phi_q,
  output logic [2:0][9:0]                                             chi2_edge_q,
  output logic [1:0][3:0]                                             hits_min_q
);

  localparam int FIRST_LEAF_WORD = (NODES_PER_TREE + 1) / 2;
  localparam int LEAVES_PER_WORD = 4;

  // Every load word has its own clock gate, so these registers hold their
  // value without a reset and without a feedback multiplexer.
  for (genvar tree = 0; tree < NUM_TREES; tree++) begin : g_tree
    logic [LOAD_WORDS_PER_TREE-1:0] word_enable;
    logic [LOAD_WORDS_PER_TREE-1:0] word_clk;

    for (genvar word = 0; word < LOAD_WORDS_PER_TREE; word++) begin : g_word
      assign word_enable[word] = load_valid && (load_addr == 7'(LOAD_WORDS_PER_TREE * tree + word));

      egid_icg u_icg (
        .clk       (clk),
        .enable    (word_enable[word]),
        .test_mode (test_mode),
        .gated_clk (word_clk[word])
      );
    end

    // store two nodes a word, select in 15:12 and threshold in 11:0
    for (genvar node = 0; node < NODES_PER_TREE; node++) begin : g_node
      logic [15:0] field_q;

      always_ff @(posedge word_clk[node / 2]) begin
        field_q <= load_data[16 * (node % 2) +: 16];
      end

      assign node_select[tree][node] = field_q[15:12];
      assign node_threshold[tree][node] = field_q[11:0];
    end

    // store four leaves a word
    for (genvar leaf = 0; leaf < LEAVES_PER_TREE; leaf++) begin : g_leaf
      logic [7:0] leaf_q;

      always_ff @(posedge word_clk[FIRST_LEAF_WORD + leaf / LEAVES_PER_WORD]) begin
        leaf_q <= load_data[8 * (leaf % LEAVES_PER_WORD) +: 8];
      end

      assign leaf_value[tree][leaf] = leaf_q;
    end
  end

  logic window_enable;
  logic chi2_enable;
  logic hits_enable;
  logic window_clk;
  logic chi2_clk;
  logic hits_clk;

  // decode the feature setting words
  assign window_enable = load_valid && (load_addr == 7'(SETTING_WINDOW_ADDR));
  assign chi2_enable = load_valid && (load_addr == 7'(SETTING_CHI2_ADDR));
  assign hits_enable = load_valid && (load_addr == 7'(SETTING_HITS_ADDR));

  egid_icg u_window_icg (
    .clk       (clk),
    .enable    (window_enable),
    .test_mode (test_mode),
    .gated_clk (window_clk)
  );

  egid_icg u_chi2_icg (
    .clk       (clk),
    .enable    (chi2_enable),
    .test_mode (test_mode),
    .gated_clk (chi2_clk)
  );

  egid_icg u_hits_icg (
    .clk       (clk),
    .enable    (hits_enable),
    .test_mode (test_mode),
    .gated_clk (hits_clk)
  );

  // window sizes, unsigned
  always_ff @(posedge window_clk) begin
    win_eta_q <= load_data[11:0];
    win_phi_q <= load_data[27:16];
  end

  // chi-squared bin edges
  always_ff @(posedge chi2_clk) begin
    chi2_edge_q[0] <= load_data[9:0];
    chi2_edge_q[1] <= load_data[19:10];
    chi2_edge_q[2] <= load_data[29:20];
  end

  // hit count minimums
  always_ff @(posedge hits_clk) begin
    hits_min_q[0] <= load_data[3:0];
    hits_min_q[1] <= load_data[7:4];
  end

endmodule
