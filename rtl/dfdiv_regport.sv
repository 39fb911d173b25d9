// ============================================================================
// dfdiv_regport.sv
// Register port, register clock side
// ============================================================================

module dfdiv_regport (
  input  logic        reg_clk,
  input  logic        rst,
  input  logic        rst_n_async,
  input  logic        core_in_reset,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [13:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        hs_req,
  output logic        hs_write,
  output logic [13:0] hs_addr,
  output logic [31:0] hs_wdata,
  input  logic        hs_ack,
  input  logic [31:0] hs_rdata
);

  logic        ack_reg;
  logic [31:0] rdata_reg;
  logic        start;
  logic        finish;
  logic        core_reset_seen;
  logic        abandoned;

  // Handshake sequence
  // A request is raised only once the acknowledge of the previous one has
  // been seen low, and the reg_req cycle after reg_ack counts as a new one.
  assign start  = !rst && !hs_req && reg_req && !ack_reg && !hs_ack;
  assign finish = hs_req && hs_ack;

  // A reset of this domain alone does not cut a handshake short. The request
  // stays up until its acknowledge arrives, and that acknowledge is dropped.
  // Dropping hs_req at once left the acknowledge on its way, and the next
  // request took it as its own, with the old read data. hs_req is cleared
  // only while the core domain is in reset too, as at power-up.
  always_ff @(posedge reg_clk) begin
    if (rst && core_reset_seen) begin
      hs_req    <= 1'b0;
      ack_reg   <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      ack_reg <= finish && !rst && !abandoned;
      if (start)
        hs_req <= 1'b1;
      else if (finish)
        hs_req <= 1'b0;
      if (finish)
        abandoned <= 1'b0;
      else if (rst && hs_req)
        abandoned <= 1'b1;
    end
  end

  // Request fields
  // Loaded only when the request rises, never reset, so they stay constant
  // for the core side even when this domain is reset under a live request.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      hs_write <= reg_write;
      hs_addr  <= reg_addr;
      hs_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (finish)
      rdata_reg <= hs_rdata;
  end

  // Core reset catcher
  // Set asynchronously by any core reset, however short, and cleared when a
  // request is raised. An acknowledge that arrives after a core reset may
  // belong to an access the reset has undone, so it is suppressed and the
  // still-pending request is raised again.
  always_ff @(posedge reg_clk or posedge core_in_reset) begin
    if (core_in_reset)
      core_reset_seen <= 1'b1;
    else if (start)
      core_reset_seen <= 1'b0;
  end

  // Output gating
  assign reg_ack   = ack_reg && rst_n_async && !core_reset_seen;
  assign reg_rdata = reg_ack ? rdata_reg : 32'd0;

endmodule
