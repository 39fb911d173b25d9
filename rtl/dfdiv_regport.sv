// ============================================================================
// dfdiv_regport.sv
// Register port, register clock side
// ============================================================================

module dfdiv_regport (
  input  logic        reg_clk,
  input  logic        rst,
  input  logic        core_in_reset,
  input  logic        test_reset,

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
  input  logic [31:0] hs_rdata,
  output logic        hs_flush,
  input  logic        hs_flushed,
  output logic        core_reset_seen
);

  logic        ack_reg;
  logic [31:0] rdata_reg;
  logic        linked;
  logic        flush_due;
  logic        flush_open;
  logic        core_reset_stage;
  logic        restart;
  logic        start;
  logic        capture;
  logic        finish;

  // Link control
  // hs_flush is a tag, toggled to start a flush. The core copies it to
  // hs_flushed once it is idle and sees the request withdrawn, and takes no
  // request while the two differ. Either reset withdraws the request and
  // makes a flush due, and the port links again only once a flush started
  // after the reset has been echoed.
  // A flush starts only when the last one has been echoed, so that at most
  // one change of the tag is in flight and no echo can answer a later tag.
  // The register reset starts one at once by loading the inverted echo,
  // which also gives the tag a value at power-up. Loading zero put a second
  // change in flight, and the port linked on the echo of the first. While a
  // core reset is seen, the echo can still show a value from before that
  // reset, so the tag is loaded with one instead. The core leaves its reset
  // with the echo at zero and sees at most that one change.
  assign flush_open = hs_flush != hs_flushed;
  assign restart    = rst || core_reset_seen;
  assign start      = linked && !restart && reg_req && !hs_req && !ack_reg && !hs_ack;
  assign capture    = hs_req && hs_ack;
  assign finish     = capture && !restart;

  always_ff @(posedge reg_clk) begin
    if (restart) begin
      hs_req    <= 1'b0;
      linked    <= 1'b0;
      ack_reg   <= 1'b0;
      flush_due <= 1'b1;
      if (rst)
        hs_flush <= core_reset_seen || !hs_flushed;
    end else begin
      ack_reg <= finish;
      if (start)
        hs_req <= 1'b1;
      else if (finish)
        hs_req <= 1'b0;
      if (flush_due && !flush_open) begin
        hs_flush  <= !hs_flush;
        flush_due <= 1'b0;
      end
      if (!flush_due && !flush_open && !hs_ack)
        linked <= 1'b1;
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

  // Read data
  // Loaded without the restart term, which the core reset flag can raise at
  // any time, so that an acknowledge set at the same edge always finds the
  // whole word loaded. hs_rdata is stable then, since the core changes it
  // only after it has left reset.
  always_ff @(posedge reg_clk) begin
    if (capture)
      rdata_reg <= hs_rdata;
  end

  // Core reset catcher
  // Set asynchronously while the core is in reset, up to the release of its
  // synchronous reset, and released through two reg_clk stages. Until then
  // the port restarts at every edge, no access is acknowledged and the echo
  // synchronizer is held clear, since the core reset clears the echo.
  always_ff @(posedge reg_clk or posedge core_in_reset) begin
    if (core_in_reset) begin
      core_reset_stage <= 1'b1;
      core_reset_seen  <= 1'b1;
    end else begin
      core_reset_stage <= 1'b0;
      core_reset_seen  <= core_reset_stage;
    end
  end

  // Outputs
  // test_reset is zero in mode func, so that reg_ack and reg_rdata come from
  // flops of reg_clk alone and a reset pin that falls at any time cannot
  // change them apart. In test_mode the resets bypass their synchronizers,
  // and each pin holds both low while it is low.
  assign reg_ack   = ack_reg && !test_reset;
  assign reg_rdata = reg_ack ? rdata_reg : 32'd0;

endmodule
