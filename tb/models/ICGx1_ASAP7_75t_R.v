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

  logic enable_latch;

  // Enable latch
  // Written as always_latch with a blocking update. An event-driven latch
  // with a nonblocking update raced a reset edge that fell on the clock's
  // falling edge in Verilator and let GCLK miss a rising edge.
  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
