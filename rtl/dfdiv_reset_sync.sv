// ============================================================================
// dfdiv_reset_sync.sv
// Reset synchronizer and reset pipeline for one domain
// ============================================================================

module dfdiv_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst,
  output logic in_reset
);

  // Release synchronizer
  // Assertion clears both stages at once, release takes two edges.
  logic release_stage1;
  logic release_stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_stage1 <= 1'b0;
      release_stage2 <= 1'b0;
    end else begin
      release_stage1 <= 1'b1;
      release_stage2 <= release_stage1;
    end
  end

  // Reset pipeline
  // Two ordinary flops give every synchronous-reset register of the domain
  // the same timed reset edge.
  logic pipeline_stage1;
  logic pipeline_stage2;

  always_ff @(posedge clk) begin
    pipeline_stage1 <= release_stage2;
    pipeline_stage2 <= pipeline_stage1;
  end

  // Test mode bypass
  assign rst = test_mode ? !rst_n_in : !pipeline_stage2;

  // Reset span
  // High from the pin's fall until the synchronous reset has been released.
  // The core's span gates issue_ready and is read by the register clock.
  // For a pulse no shorter than the Interface's minimum, each of the three
  // stages falls at an edge of its own, so the span does not glitch.
  assign in_reset = test_mode ? !rst_n_in : !(release_stage2 && pipeline_stage1 && pipeline_stage2);

endmodule
