// Kit clock gate model

// The latch opens while CLK is low, so the gate takes the enable of the
// cycle before each rising edge. The script turns the gated flip-flops into
// flip-flops with that enable on the ungated clock.
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  logic enabled;

  always_latch
    if (!CLK)
      enabled = GATE | SCE;

  assign GCLK = CLK & enabled;

endmodule
