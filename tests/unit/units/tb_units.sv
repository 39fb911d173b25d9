// ============================================================================
// tb_units.sv
// Unpack, round and pack chain testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_units;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic rst;

  // ==========================================================================
  // Units under test
  // ==========================================================================

  logic            start;
  logic            opcode;
  logic            format;
  logic [2:0]      round_mode;
  logic [127:0]    operand_a;
  logic [127:0]    operand_b;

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
    .start                     (start),
    .opcode                    (opcode),
    .format                    (format),
    .round_mode                (round_mode),
    .operand_a                 (operand_a),
    .operand_b                 (operand_b),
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

  logic            form_start;
  logic [4*36-1:0] quotient_estimate;
  logic [4*36-1:0] quotient_trial;
  logic            round_start;
  logic            remainder_carry;
  logic [4*74-1:0] remainder_product;
  logic            rounded_valid;
  logic [4*36-1:0] rounded;
  logic            inexact;

  dfdiv_round u_round (
    .clk               (clk),
    .rst               (rst),
    .form_start        (form_start),
    .quotient_estimate (quotient_estimate),
    .round_digits      (round_digits),
    .round_below_zero  (round_below_zero),
    .quotient_trial    (quotient_trial),
    .round_start       (round_start),
    .remainder_carry   (remainder_carry),
    .remainder_product (remainder_product),
    .sign              (context_sign),
    .round_mode        (context_round_mode),
    .rounded_valid     (rounded_valid),
    .rounded           (rounded),
    .inexact           (inexact)
  );

  logic         special_start;
  logic         table_error;
  logic         pack_valid;
  logic [127:0] result;
  logic [4:0]   flags;

  dfdiv_pack u_pack (
    .clk               (clk),
    .rst               (rst),
    .start             (rounded_valid | special_start),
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
    .result            (result),
    .flags             (flags)
  );

  // ==========================================================================
  // Checking
  // ==========================================================================

  int errors = 0;
  int checked = 0;
  int vector_number;

  task automatic check(input string what, input logic [295:0] actual, input logic [295:0] expected);
    if (actual !== expected) begin
      errors++;
      if (errors <= 20) begin
        $display("MISMATCH vector %0d %s: got %h expected %h", vector_number, what, actual, expected);
      end
    end
  endtask

  task automatic step(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // ==========================================================================
  // Vector loop
  // ==========================================================================

  logic [3:0]      v_opcode;
  logic [3:0]      v_format;
  logic [3:0]      v_mode;
  logic [127:0]    v_a;
  logic [127:0]    v_b;
  logic [3:0]      v_table_error;
  logic [3:0]      v_special;
  logic [7:0]      v_digits;
  logic [3:0]      v_below;
  logic [4*34-1:0] v_fx;
  logic [4*35-1:0] v_fy;
  logic [4*35-1:0] v_x_eff;
  logic [3:0]      v_parity;
  logic [4*36-1:0] v_estimate;
  logic [4*36-1:0] v_trial;
  logic [3:0]      v_carry;
  logic [4*74-1:0] v_product;
  logic [127:0]    v_result;
  logic [7:0]      v_flags;

  initial begin
    string path;
    int    handle;
    int    fields;

    rst               = 1'b1;
    start             = 1'b0;
    form_start        = 1'b0;
    round_start       = 1'b0;
    special_start     = 1'b0;
    table_error       = 1'b0;
    opcode            = 1'b0;
    format            = 1'b0;
    round_mode        = 3'd0;
    operand_a         = '0;
    operand_b         = '0;
    quotient_estimate = '0;
    remainder_carry   = 1'b0;
    remainder_product = '0;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    step(2);
    rst = 1'b0;
    check("valid after reset", {291'b0, unpack_valid, context_valid, rounded_valid, pack_valid, 1'b0}, 296'd0);
    step(1);
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
               vector_number, v_opcode, v_format, v_mode, v_a, v_b, v_table_error,
               v_special, v_digits, v_below, v_fx, v_fy, v_x_eff, v_parity,
               v_estimate, v_trial, v_carry, v_product, v_result, v_flags);
      if (fields != 20) begin
        $fatal(1, "malformed vector line after vector %0d (%0d fields)", vector_number, fields);
      end

      // Unpack
      opcode     = v_opcode[0];
      format     = v_format[0];
      round_mode = v_mode[2:0];
      operand_a  = v_a;
      operand_b  = v_b;
      start      = 1'b1;
      step(1);
      start      = 1'b0;
      check("unpack valid early", {295'b0, unpack_valid}, 296'd0);
      step(1);
      check("unpack valid", {295'b0, unpack_valid}, 296'd1);
      check("context valid early", {295'b0, context_valid}, 296'd0);
      check("special", {295'b0, special}, {292'b0, v_special});

      if (v_special[0]) begin
        check("special result", {168'b0, special_result}, {168'b0, v_result});
        check("special flags", {291'b0, special_flags}, {288'b0, v_flags});
        special_start = 1'b1;
        step(1);
        special_start = 1'b0;
        check("unpack valid pulse", {295'b0, unpack_valid}, 296'd0);
      end else begin
        check("fx", {160'b0, fx}, {160'b0, v_fx});
        check("x_top", {264'b0, x_top}, {264'b0, v_fx[4*34-1 -: 32]});
        if (v_opcode[0]) begin
          check("x_eff", {156'b0, x_eff}, {156'b0, v_x_eff});
          check("x_parity", {295'b0, x_parity}, {292'b0, v_parity});
        end
        step(1);
        check("unpack valid pulse", {295'b0, unpack_valid}, 296'd0);
        check("context valid", {295'b0, context_valid}, 296'd1);
        check("round digits", {290'b0, round_digits}, {288'b0, v_digits});
        check("below zero", {295'b0, round_below_zero}, {292'b0, v_below});
        if (!v_opcode[0]) begin
          check("fy", {156'b0, fy}, {156'b0, v_fy});
        end

        // Trial quotient
        quotient_estimate = v_estimate;
        form_start        = 1'b1;
        step(1);
        form_start        = 1'b0;
        check("quotient trial", {152'b0, quotient_trial}, {152'b0, v_trial});

        // Round
        remainder_carry   = v_carry[0];
        remainder_product = v_product;
        table_error       = v_table_error[0];
        round_start       = 1'b1;
        step(1);
        round_start       = 1'b0;
        check("rounded valid", {295'b0, rounded_valid}, 296'd1);
        step(1);
        check("rounded valid pulse", {295'b0, rounded_valid}, 296'd0);
      end

      // Pack
      check("pack valid early", {295'b0, pack_valid}, 296'd0);
      step(1);
      check("pack valid", {295'b0, pack_valid}, 296'd1);
      check("result", {168'b0, result}, {168'b0, v_result});
      check("flags", {291'b0, flags}, {288'b0, v_flags});
      step(1);
      check("pack valid pulse", {295'b0, pack_valid}, 296'd0);
      table_error = 1'b0;
      checked++;
    end
    $fclose(handle);

    if (checked == 0) begin
      $fatal(1, "no vectors read from %s", path);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL %0d mismatches in %0d vectors", errors, checked);
    end
    $display("PASS %0d vectors", checked);
    $finish;
  end

endmodule
