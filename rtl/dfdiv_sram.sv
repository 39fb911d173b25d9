// ============================================================================
// dfdiv_sram.sv
// Seed table SRAM behind its own clock gate
// ============================================================================

module dfdiv_sram (
  input  logic        clk,
  input  logic        test_se,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [20:0] wdata,
  output logic [20:0] rdata
);

  logic gated_clk;

  // The macro charges energy on every clock edge, so its clock only ticks
  // on an access. rdata therefore holds the last word read between accesses.
  dfdiv_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_se),
    .gated_clk   (gated_clk)
  );

  fakeram7_64x21 u_macro (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
