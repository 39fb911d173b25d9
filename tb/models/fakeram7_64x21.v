// ============================================================================
// fakeram7_64x21.v
// Simulation model of the 64x21 SRAM macro
// ============================================================================

module fakeram7_64x21 (
  output reg  [20:0] rd_out,
  input  wire [5:0]  addr_in,
  input  wire        we_in,
  input  wire [20:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [20:0] mem [0:63];

  integer word;

  // Access on the clock edge
  // An unknown control corrupts the whole array, as the kit model does. A
  // write stores wd_in as it is, and a read returns the word before the
  // write. rd_out only changes on an enabled edge, so it holds while the
  // clock is gated.
  always @(posedge clk) begin
    if ((^ce_in) === 1'bx ||
        (ce_in && ((^we_in) === 1'bx || (^addr_in) === 1'bx))) begin
      for (word = 0; word < 64; word = word + 1)
        mem[word] <= 21'bx;
      rd_out <= 21'bx;
    end else if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
