// ============================================================================
// regs_harness.sv
// Register port, syncs, register bank and seed unit
// ============================================================================

module regs_harness (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [13:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        read,
  input  logic        root,
  input  logic        parity,
  input  logic [31:0] x_top,
  output logic        valid,
  output logic [23:0] c0,
  output logic [35:0] x_mod,
  output logic        parity_error,

  input  logic        busy,
  output logic        enable
);

  // Resets
  logic core_rst;
  logic core_in_reset;
  logic reg_rst;
  logic reg_test_reset;

  dfdiv_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_in    (rst_n),
    .test_mode   (test_mode),
    .rst         (core_rst),
    .in_reset    (core_in_reset)
  );

  dfdiv_reset_sync u_reg_reset (
    .clk         (reg_clk),
    .rst_n_in    (reg_rst_n),
    .test_mode   (test_mode),
    .rst         (reg_rst),
    .in_reset    ()
  );

  assign reg_test_reset = test_mode && !(rst_n && reg_rst_n);

  // Register domain
  logic        hs_req;
  logic        hs_write;
  logic [13:0] hs_addr;
  logic [31:0] hs_wdata;
  logic        hs_ack;
  logic [31:0] hs_rdata;
  logic        hs_req_core;
  logic        hs_ack_reg;
  logic        hs_flush;
  logic        hs_flush_core;
  logic        hs_flushed;
  logic        hs_flushed_reg;
  logic        core_reset_seen;

  dfdiv_regport u_regport (
    .reg_clk         (reg_clk),
    .rst             (reg_rst),
    .core_in_reset   (core_in_reset),
    .test_reset      (reg_test_reset),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .hs_req          (hs_req),
    .hs_write        (hs_write),
    .hs_addr         (hs_addr),
    .hs_wdata        (hs_wdata),
    .hs_ack          (hs_ack_reg),
    .hs_rdata        (hs_rdata),
    .hs_flush        (hs_flush),
    .hs_flushed      (hs_flushed_reg),
    .core_reset_seen (core_reset_seen)
  );

  // Crossings
  dfdiv_sync u_sync_req (
    .clk (clk),
    .rst (core_rst),
    .d   (hs_req),
    .q   (hs_req_core)
  );

  dfdiv_sync u_sync_ack (
    .clk (reg_clk),
    .rst (1'b0),
    .d   (hs_ack),
    .q   (hs_ack_reg)
  );

  dfdiv_sync u_sync_flush (
    .clk (clk),
    .rst (1'b0),
    .d   (hs_flush),
    .q   (hs_flush_core)
  );

  dfdiv_sync u_sync_flushed (
    .clk (reg_clk),
    .rst (core_reset_seen),
    .d   (hs_flushed),
    .q   (hs_flushed_reg)
  );

  // Core domain
  logic        tbl_req;
  logic        tbl_write;
  logic        tbl_root;
  logic [8:0]  tbl_index;
  logic [20:0] tbl_wdata;
  logic        tbl_ack;
  logic [20:0] tbl_rdata;

  dfdiv_regbank u_regbank (
    .clk                (clk),
    .rst                (core_rst),
    .hs_req             (hs_req_core),
    .hs_write           (hs_write),
    .hs_addr            (hs_addr),
    .hs_wdata           (hs_wdata),
    .hs_ack             (hs_ack),
    .hs_rdata           (hs_rdata),
    .hs_flush           (hs_flush_core),
    .hs_flushed         (hs_flushed),
    .enable             (enable),
    .busy               (busy),
    .parity_error_event (valid && parity_error),
    .tbl_req            (tbl_req),
    .tbl_write          (tbl_write),
    .tbl_root           (tbl_root),
    .tbl_index          (tbl_index),
    .tbl_wdata          (tbl_wdata),
    .tbl_ack            (tbl_ack),
    .tbl_rdata          (tbl_rdata)
  );

  dfdiv_seed u_seed (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .read         (read),
    .root         (root),
    .parity       (parity),
    .x_top        (x_top),
    .valid        (valid),
    .c0           (c0),
    .x_mod        (x_mod),
    .parity_error (parity_error),
    .tbl_req      (tbl_req),
    .tbl_write    (tbl_write),
    .tbl_root     (tbl_root),
    .tbl_index    (tbl_index),
    .tbl_wdata    (tbl_wdata),
    .tbl_ack      (tbl_ack),
    .tbl_rdata    (tbl_rdata)
  );

endmodule
