// ============================================================================
// ICGx1_ASAP7_75t_R.v
// Simulation model of the latch-based clock gate
// ============================================================================

module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  // Enable latch
  // Transparent while CLK is low, so the enable is frozen for the high phase
  // and GCLK cannot glitch.
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch <= ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
