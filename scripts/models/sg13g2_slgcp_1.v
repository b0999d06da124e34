// ------------------------------------------------------------------
// sg13g2_slgcp_1.v   Zero-delay model of the kit's clock gate
// ------------------------------------------------------------------

// The cell models made from the kit's Liberty leave this cell out,
// because its latch is given as a state table.

module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  // Transparent while CLK is low
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
