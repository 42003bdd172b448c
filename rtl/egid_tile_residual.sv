// eta and phi residuals and loose window

module egid_tile_residual (
  input  logic        clk,
  input  logic [11:0] track_eta,
  input  logic [11:0] track_phi,
  input  logic [11:0] cluster_eta,
  input  logic [11:0] cluster_phi,
  input  logic [11:0] win_eta,
  input  logic [11:0] win_phi,
  output logic [11:0] deta_q,
  output logic [11:0] dphi_q,
  output logic [10:0] adeta_q,
  output logic [10:0] adphi_q,
  output logic        in_window
);

  logic [12:0] eta_difference;
  logic [11:0] eta_residual;
  logic [11:0] phi_residual;
  logic [11:0] eta_residual_q;
  logic [11:0] phi_residual_q;
  logic [11:0] eta_magnitude;
  logic [11:0] phi_magnitude;

  // subtract, eta saturates and phi wraps
  assign eta_difference = {track_eta[11], track_eta} - {cluster_eta[11], cluster_eta};
  assign phi_residual = track_phi - cluster_phi;

  // clamp eta to 12 bits signed
  always_comb begin
    if (eta_difference[12] == eta_difference[11]) begin
      eta_residual = eta_difference[11:0];
    end else if (eta_difference[12]) begin
      eta_residual = 12'h800;
    end else begin
      eta_residual = 12'h7ff;
    end
  end

  // T1 residuals
  always_ff @(posedge clk) begin
    eta_residual_q <= eta_residual;
    phi_residual_q <= phi_residual;
  end

  // take magnitudes, -2048 gives 2048
  assign eta_magnitude = eta_residual_q[11] ? -eta_residual_q : eta_residual_q;
  assign phi_magnitude = phi_residual_q[11] ? -phi_residual_q : phi_residual_q;

  // T2 residuals and magnitudes clamped to 2047
  always_ff @(posedge clk) begin
    deta_q <= eta_residual_q;
    dphi_q <= phi_residual_q;
    adeta_q <= eta_magnitude[11] ? 11'h7ff : eta_magnitude[10:0];
    adphi_q <= phi_magnitude[11] ? 11'h7ff : phi_magnitude[10:0];
  end

  // compare with the window as unsigned numbers
  assign in_window = ({1'b0, adeta_q} <= win_eta) && ({1'b0, adphi_q} <= win_phi);

endmodule
