// feature registers

module egid_tile_feature_regs
  import egid_pkg::*;
(
  input  logic                                       clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [NUM_FEATURES-1:0][FEATURE_WIDTH-1:0] feature_next,
  // verilator lint_on UNUSEDSIGNAL
  output logic [NUM_FEATURES-1:0][FEATURE_WIDTH-1:0] feature
);

  // Store only the information bits of each slot and extend them again
  // behind the register, so that no register holds a constant or a copy.
  localparam int SLOT_WIDTH [NUM_FEATURES] = '{
    12, 12, 11, 11, 10, 11, 11, 4, 10, 4, 12, 12, 8, 8, 8, 10
  };
  localparam bit SLOT_SIGNED [NUM_FEATURES] = '{
    1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1
  };

  for (genvar slot = 0; slot < NUM_FEATURES; slot++) begin : g_slot
    logic [SLOT_WIDTH[slot]-1:0] feature_q;

    // T7 slot register
    always_ff @(posedge clk) begin
      feature_q <= feature_next[slot][SLOT_WIDTH[slot]-1:0];
    end

    // extend to 12 bits
    if (SLOT_SIGNED[slot]) begin : g_signed
      assign feature[slot] = FEATURE_WIDTH'($signed(feature_q));
    end else begin : g_unsigned
      assign feature[slot] = FEATURE_WIDTH'(feature_q);
    end
  end

endmodule
