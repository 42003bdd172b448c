// ASAP7 ICGx1 simulation model

// Written from the Liberty statetable: a latch transparent while CLK is low
// holds ENA | SE, and GCLK is CLK AND the latch.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic latched;

  always_latch begin
    if (!CLK) begin
      latched = ENA | SE;
    end
  end

  assign GCLK = CLK & latched;

endmodule
