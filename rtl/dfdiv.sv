// ============================================================================
// dfdiv.sv
// Decimal floating-point divide and square-root unit
// ============================================================================

module dfdiv #(
  parameter int DIGITS_PER_PASS = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         issue_valid,
  output logic         issue_ready,
  input  logic         issue_opcode,
  input  logic         issue_format,
  input  logic [2:0]   issue_round_mode,
  input  logic [127:0] issue_operand_a,
  input  logic [127:0] issue_operand_b,
  input  logic [5:0]   issue_tag,

  input  logic         kill,

  output logic         result_valid,
  output logic [127:0] result_data,
  output logic [4:0]   result_flags,
  output logic [5:0]   result_tag,
  output logic         result_table_error,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [13:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // Scan chains are stitched in the layout
  assign scan_out = 12'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst;
  logic core_in_reset;
  logic reg_rst;
  (* keep *) logic reg_test_reset;

  dfdiv_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_in    (rst_n),
    .test_mode   (test_mode),
    .rst         (rst),
    .in_reset    (core_in_reset)
  );

  dfdiv_reset_sync u_reg_reset (
    .clk         (reg_clk),
    .rst_n_in    (reg_rst_n),
    .test_mode   (test_mode),
    .rst         (reg_rst),
    .in_reset    ()
  );

  // In test_mode either reset pin holds the register handshake low while it
  // is low, as the bypassed span does for issue_ready. The net is kept, so
  // that case analysis holds it at zero in mode func and no reset pin
  // reaches reg_ack or reg_rdata through it. Merged into the gate after
  // ack_reg, it left the timer a path through the merged gate.
  assign reg_test_reset = test_mode && !(rst_n && reg_rst_n);

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic         issue_clk;
  logic         issue_ready_reg;
  logic         transfer;
  logic         accept;
  logic         kill_reg;
  logic         register_enable;
  logic         idle_next;
  logic         opcode_reg;
  logic         format_reg;
  logic [2:0]   round_mode_reg;
  logic [127:0] operand_a_reg;
  logic [127:0] operand_b_reg;
  logic [5:0]   tag_reg;
  logic [5:0]   tag_held;

  // Ready is gated after its register by the reset span, so that no
  // transfer completes from the pin's fall until the synchronous reset has
  // been released, even for a pulse that no edge samples low.
  assign issue_ready = issue_ready_reg && !core_in_reset;
  assign transfer = issue_valid && issue_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_ready_reg <= 1'b0;
      accept <= 1'b0;
      kill_reg <= 1'b0;
    end else begin
      issue_ready_reg <= register_enable && idle_next && !transfer;
      accept <= transfer;
      kill_reg <= kill;
    end
  end

  // Issue registers
  // They load on every cycle with issue_valid high, busy or not. Unpack
  // reads them only in the accept cycle, and the tag is copied there.
  dfdiv_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    opcode_reg <= issue_opcode;
    format_reg <= issue_format;
    round_mode_reg <= issue_round_mode;
    operand_a_reg <= issue_operand_a;
    operand_b_reg <= issue_operand_b;
    tag_reg <= issue_tag;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      tag_held <= tag_reg;
    end
  end

  // ==========================================================================
  // Unpack
  // ==========================================================================

  logic            unpack_valid;
  logic            context_valid;
  logic            special;
  logic [127:0]    special_result;
  logic [4:0]      special_flags;
  logic [4*34-1:0] fx;
  logic [4*35-1:0] fy;
  logic [4*35-1:0] x_eff;
  logic            x_parity;
  logic [4*8-1:0]  x_top;
  logic [5:0]      round_digits;
  logic            round_below_zero;
  logic            context_opcode;
  logic            context_format;
  logic            context_sign;
  logic [2:0]      context_round_mode;
  logic [13:0]     context_exponent_base;
  logic [5:0]      context_ideal_shift;
  logic [5:0]      context_fold_shift;
  logic            context_overflow;
  logic            context_overflow_on_carry;

  dfdiv_unpack u_unpack (
    .clk                       (clk),
    .rst                       (rst),
    .start                     (accept),
    .opcode                    (opcode_reg),
    .format                    (format_reg),
    .round_mode                (round_mode_reg),
    .operand_a                 (operand_a_reg),
    .operand_b                 (operand_b_reg),
    .valid                     (unpack_valid),
    .context_valid             (context_valid),
    .special                   (special),
    .special_result            (special_result),
    .special_flags             (special_flags),
    .fx                        (fx),
    .fy                        (fy),
    .x_eff                     (x_eff),
    .x_parity                  (x_parity),
    .x_top                     (x_top),
    .round_digits              (round_digits),
    .round_below_zero          (round_below_zero),
    .context_opcode            (context_opcode),
    .context_format            (context_format),
    .context_sign              (context_sign),
    .context_round_mode        (context_round_mode),
    .context_exponent_base     (context_exponent_base),
    .context_ideal_shift       (context_ideal_shift),
    .context_fold_shift        (context_fold_shift),
    .context_overflow          (context_overflow),
    .context_overflow_on_carry (context_overflow_on_carry)
  );

  // ==========================================================================
  // Register port and tables
  // ==========================================================================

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
  logic        busy;
  logic        parity_error_event;
  logic        tbl_req;
  logic        tbl_write;
  logic        tbl_root;
  logic [8:0]  tbl_index;
  logic [20:0] tbl_wdata;
  logic        tbl_ack;
  logic [20:0] tbl_rdata;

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

  dfdiv_sync u_sync_request (
    .clk (clk),
    .rst (rst),
    .d   (hs_req),
    .q   (hs_req_core)
  );

  dfdiv_sync u_sync_acknowledge (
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

  // Held clear while a core reset is seen, so that it shows only echoes
  // that the core made after its reset.
  dfdiv_sync u_sync_flushed (
    .clk (reg_clk),
    .rst (core_reset_seen),
    .d   (hs_flushed),
    .q   (hs_flushed_reg)
  );

  dfdiv_regbank u_regbank (
    .clk                (clk),
    .rst                (rst),
    .hs_req             (hs_req_core),
    .hs_write           (hs_write),
    .hs_addr            (hs_addr),
    .hs_wdata           (hs_wdata),
    .hs_ack             (hs_ack),
    .hs_rdata           (hs_rdata),
    .hs_flush           (hs_flush_core),
    .hs_flushed         (hs_flushed),
    .enable             (register_enable),
    .busy               (busy),
    .parity_error_event (parity_error_event),
    .tbl_req            (tbl_req),
    .tbl_write          (tbl_write),
    .tbl_root           (tbl_root),
    .tbl_index          (tbl_index),
    .tbl_wdata          (tbl_wdata),
    .tbl_ack            (tbl_ack),
    .tbl_rdata          (tbl_rdata)
  );

  logic           seed_read;
  logic           seed_valid;
  logic [4*6-1:0] c0;
  logic [4*9-1:0] x_mod;
  logic           parity_error;

  dfdiv_seed u_seed (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .read         (seed_read),
    .root         (context_opcode),
    .parity       (x_parity),
    .x_top        (x_top),
    .valid        (seed_valid),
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

  // ==========================================================================
  // Multiplier
  // ==========================================================================

  logic            mul_start;
  logic            mul_flush;
  logic [4*36-1:0] multiplicand;
  logic [4*38-1:0] multiplier;
  logic [4*74-1:0] addend;
  logic [2:0]      passes;
  logic            mul_done;
  logic [4*74-1:0] product;
  logic            carry;

  // A kill clears the multiplier's pipeline through its reset, so that a
  // stale done can never meet the next operation's first start.
  dfdiv_mul #(
    .DIGITS_PER_PASS (DIGITS_PER_PASS)
  ) u_mul (
    .clk          (clk),
    .rst          (rst || mul_flush),
    .scan_en      (scan_en),
    .start        (mul_start),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .addend       (addend),
    .passes       (passes),
    .done         (mul_done),
    .product      (product),
    .carry        (carry)
  );

  // ==========================================================================
  // Round and pack
  // ==========================================================================

  logic            form_start;
  logic [4*36-1:0] quotient_trial;
  logic            round_start;
  logic            rounded_valid;
  logic [4*36-1:0] rounded;
  logic            inexact;
  logic            pack_start;
  logic            table_error;
  logic            pack_valid;
  logic [127:0]    pack_result;
  logic [4:0]      pack_flags;

  dfdiv_round u_round (
    .clk               (clk),
    .rst               (rst),
    .form_start        (form_start),
    .quotient_estimate (product[4*73-1:4*37]),
    .round_digits      (round_digits),
    .round_below_zero  (round_below_zero),
    .quotient_trial    (quotient_trial),
    .round_start       (round_start),
    .remainder_carry   (carry),
    .remainder_product (product),
    .sign              (context_sign),
    .round_mode        (context_round_mode),
    .rounded_valid     (rounded_valid),
    .rounded           (rounded),
    .inexact           (inexact)
  );

  dfdiv_pack u_pack (
    .clk               (clk),
    .rst               (rst),
    .start             (pack_start),
    .rounded           (rounded),
    .inexact           (inexact),
    .table_error       (table_error),
    .special           (special),
    .special_result    (special_result),
    .special_flags     (special_flags),
    .format            (context_format),
    .sign              (context_sign),
    .round_mode        (context_round_mode),
    .round_digits      (round_digits),
    .exponent_base     (context_exponent_base),
    .ideal_shift       (context_ideal_shift),
    .fold_shift        (context_fold_shift),
    .overflow          (context_overflow),
    .overflow_on_carry (context_overflow_on_carry),
    .valid             (pack_valid),
    .result            (pack_result),
    .flags             (pack_flags)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic result_load;

  dfdiv_sequencer #(
    .DIGITS_PER_PASS (DIGITS_PER_PASS)
  ) u_sequencer (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .accept             (accept),
    .kill               (kill_reg),
    .busy               (busy),
    .idle_next          (idle_next),
    .unpack_valid       (unpack_valid),
    .context_valid      (context_valid),
    .special            (special),
    .opcode             (context_opcode),
    .format             (context_format),
    .fx                 (fx),
    .fy                 (fy),
    .x_eff              (x_eff),
    .seed_read          (seed_read),
    .seed_valid         (seed_valid),
    .c0                 (c0),
    .x_mod              (x_mod),
    .parity_error       (parity_error),
    .parity_error_event (parity_error_event),
    .mul_start          (mul_start),
    .mul_flush          (mul_flush),
    .multiplicand       (multiplicand),
    .multiplier         (multiplier),
    .addend             (addend),
    .passes             (passes),
    .mul_done           (mul_done),
    .product            (product),
    .form_start         (form_start),
    .quotient_trial     (quotient_trial),
    .round_start        (round_start),
    .rounded_valid      (rounded_valid),
    .pack_start         (pack_start),
    .table_error        (table_error),
    .pack_valid         (pack_valid),
    .result_load        (result_load)
  );

  // ==========================================================================
  // Result
  // ==========================================================================

  logic result_clk;

  dfdiv_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load | rst),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= result_load;
    end
  end

  always_ff @(posedge result_clk) begin
    if (rst) begin
      result_data <= 128'd0;
      result_flags <= 5'd0;
      result_tag <= 6'd0;
      result_table_error <= 1'b0;
    end else begin
      result_data <= pack_result;
      result_flags <= pack_flags;
      result_tag <= tag_held;
      result_table_error <= table_error;
    end
  end

endmodule
