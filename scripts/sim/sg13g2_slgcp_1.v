// Clock gate model for netlist simulation

// Model the latch-based gate that Liberty's reader leaves out
// The enable latch is open while CLK is low, and SCE forces the gate open.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latched;

  always @*
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
