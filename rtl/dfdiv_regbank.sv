// ============================================================================
// dfdiv_regbank.sv
// Register port, core clock side
// ============================================================================

module dfdiv_regbank (
  input  logic        clk,
  input  logic        rst,

  input  logic        hs_req,
  input  logic        hs_write,
  input  logic [13:0] hs_addr,
  input  logic [31:0] hs_wdata,
  output logic        hs_ack,
  output logic [31:0] hs_rdata,
  input  logic        hs_flush,
  output logic        hs_flushed,

  output logic        enable,
  input  logic        busy,
  input  logic        parity_error_event,

  output logic        tbl_req,
  output logic        tbl_write,
  output logic        tbl_root,
  output logic [8:0]  tbl_index,
  output logic [20:0] tbl_wdata,
  input  logic        tbl_ack,
  input  logic [20:0] tbl_rdata
);

  // Register map
  localparam logic [13:0] ADDR_CONTROL       = 14'h0000;
  localparam logic [13:0] ADDR_STATUS        = 14'h0001;
  localparam logic [13:0] ADDR_PARITY_ERRORS = 14'h0002;
  localparam logic [13:0] ADDR_ID            = 14'h0003;
  localparam logic [31:0] ID_VALUE           = 32'hDFD1_0001;

  logic        request_new;
  logic        flush_pending;
  logic        recip_hit;
  logic        root_hit;
  logic        table_hit;
  logic        control_write;
  logic        parity_errors_write;
  logic [15:0] parity_errors;
  logic [31:0] register_rdata;

  // Address decode
  // hs_addr and hs_wdata come from the register clock domain. They have been
  // stable for at least the two synchronizer cycles when request_new rises,
  // and stay so until a flush after the request has been echoed.
  assign flush_pending = hs_flush != hs_flushed;
  assign request_new   = hs_req && !hs_ack && !tbl_req && !flush_pending;
  assign recip_hit     = hs_addr[13:8] == 6'h10;
  assign root_hit      = hs_addr[13:9] == 5'h10;
  assign table_hit     = recip_hit || root_hit;

  assign control_write       = request_new && hs_write && hs_addr == ADDR_CONTROL;
  assign parity_errors_write = request_new && hs_write && hs_addr == ADDR_PARITY_ERRORS;

  always_comb begin
    case (hs_addr)
      ADDR_CONTROL:       register_rdata = {31'd0, enable};
      ADDR_STATUS:        register_rdata = {31'd0, busy};
      ADDR_PARITY_ERRORS: register_rdata = {16'd0, parity_errors};
      ADDR_ID:            register_rdata = ID_VALUE;
      default:            register_rdata = 32'd0;
    endcase
  end

  // Handshake and table access
  always_ff @(posedge clk) begin
    if (rst) begin
      hs_ack  <= 1'b0;
      tbl_req <= 1'b0;
    end else if (request_new && table_hit) begin
      tbl_req <= 1'b1;
    end else if (request_new) begin
      hs_ack <= 1'b1;
    end else if (tbl_req && tbl_ack) begin
      tbl_req <= 1'b0;
      hs_ack  <= 1'b1;
    end else if (!hs_req) begin
      hs_ack <= 1'b0;
    end
  end

  // Flush echo
  // Copies the synchronized tag once the side is idle with the request
  // withdrawn, so that nothing taken before the flush can answer a request
  // raised after it.
  always_ff @(posedge clk) begin
    if (rst)
      hs_flushed <= 1'b0;
    else if (flush_pending && !hs_req && !hs_ack && !tbl_req)
      hs_flushed <= hs_flush;
  end

  always_ff @(posedge clk) begin
    if (request_new && table_hit) begin
      tbl_write <= hs_write;
      tbl_root  <= root_hit;
      tbl_index <= root_hit ? hs_addr[8:0] : {1'b0, hs_addr[7:0]};
      tbl_wdata <= hs_wdata[20:0];
    end
  end

  // Read data
  // A write returns zero. hs_rdata changes only in the cycle hs_ack rises.
  always_ff @(posedge clk) begin
    if (request_new && !table_hit)
      hs_rdata <= hs_write ? 32'd0 : register_rdata;
    else if (tbl_req && tbl_ack)
      hs_rdata <= tbl_write ? 32'd0 : {11'd0, tbl_rdata};
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst)
      enable <= 1'b0;
    else if (control_write)
      enable <= hs_wdata[0];
  end

  // PARITY_ERRORS
  // A firmware write wins over an increment in the same cycle.
  always_ff @(posedge clk) begin
    if (rst)
      parity_errors <= 16'd0;
    else if (parity_errors_write)
      parity_errors <= hs_wdata[15:0];
    else if (parity_error_event && parity_errors != 16'hFFFF)
      parity_errors <= parity_errors + 16'd1;
  end

endmodule
