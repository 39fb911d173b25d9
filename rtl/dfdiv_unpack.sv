// ============================================================================
// dfdiv_unpack.sv
// Operand decode, classification and normalization
// ============================================================================

module dfdiv_unpack (
  input  logic            clk,
  input  logic            rst,
  input  logic            start,
  input  logic            opcode,
  input  logic            format,
  input  logic [2:0]      round_mode,
  input  logic [127:0]    operand_a,
  input  logic [127:0]    operand_b,

  output logic            valid,
  output logic            context_valid,
  output logic            special,
  output logic [127:0]    special_result,
  output logic [4:0]      special_flags,
  output logic [4*34-1:0] fx,
  output logic [4*35-1:0] fy,
  output logic [4*35-1:0] x_eff,
  output logic            x_parity,
  output logic [4*8-1:0]  x_top,
  output logic [5:0]      round_digits,
  output logic            round_below_zero,
  output logic            context_opcode,
  output logic            context_format,
  output logic            context_sign,
  output logic [2:0]      context_round_mode,
  output logic [13:0]     context_exponent_base,
  output logic [5:0]      context_ideal_shift,
  output logic [5:0]      context_fold_shift,
  output logic            context_overflow,
  output logic            context_overflow_on_carry
);

  // ==========================================================================
  // Format constants
  // ==========================================================================

  localparam logic signed [16:0] BIAS_128   = 17'sd6176;
  localparam logic signed [16:0] BIAS_64    = 17'sd398;
  localparam logic signed [16:0] ETOP_128   = 17'sd6111;
  localparam logic signed [16:0] ETOP_64    = 17'sd369;
  localparam logic signed [16:0] EMAX_128   = 17'sd6144;
  localparam logic signed [16:0] EMAX_64    = 17'sd384;
  localparam logic [13:0]        QMAX_128   = 14'd12287;
  localparam logic [13:0]        QMAX_64    = 14'd767;
  localparam logic [5:0]         DIGITS_128 = 6'd34;
  localparam logic [5:0]         DIGITS_64  = 6'd16;

  // ==========================================================================
  // Functions
  // ==========================================================================

  function automatic logic [11:0] declet_to_bcd(input logic [9:0] b);
    logic [3:0] hundreds;
    logic [3:0] tens;
    logic [3:0] units;
    hundreds = {1'b0, b[9:7]};
    tens     = {1'b0, b[6:4]};
    units    = {1'b0, b[2:0]};
    if (b[3]) begin
      casez ({b[2:1], b[6:5]})
        4'b00??: units = {3'b100, b[0]};
        4'b01??: begin
          tens  = {3'b100, b[4]};
          units = {1'b0, b[6:5], b[0]};
        end
        4'b10??: begin
          hundreds = {3'b100, b[7]};
          units    = {1'b0, b[9:8], b[0]};
        end
        4'b1100: begin
          hundreds = {3'b100, b[7]};
          tens     = {3'b100, b[4]};
          units    = {1'b0, b[9:8], b[0]};
        end
        4'b1101: begin
          hundreds = {3'b100, b[7]};
          tens     = {1'b0, b[9:8], b[4]};
          units    = {3'b100, b[0]};
        end
        4'b1110: begin
          tens  = {3'b100, b[4]};
          units = {3'b100, b[0]};
        end
        default: begin
          hundreds = {3'b100, b[7]};
          tens     = {3'b100, b[4]};
          units    = {3'b100, b[0]};
        end
      endcase
    end
    return {hundreds, tens, units};
  endfunction

  // The 24 non-canonical declets differ from their canonical form only in bits 9:8.
  function automatic logic [9:0] canonical_declet(input logic [9:0] b);
    logic redundant;
    redundant = b[3] & b[2] & b[1] & b[6] & b[5];
    return {b[9:8] & {2{~redundant}}, b[7:0]};
  endfunction

  function automatic logic [33:0] or_from_top(input logic [33:0] bits);
    logic [33:0] result;
    result = bits;
    for (int distance = 1; distance < 34; distance = distance * 2) begin
      for (int i = 0; i < 34 - distance; i++) begin
        result[i] = result[i] | result[i + distance];
      end
    end
    return result;
  endfunction

  function automatic logic [5:0] leading_zero_digits(input logic [4*34-1:0] digits);
    logic [33:0] nonzero;
    logic [33:0] seen;
    logic [33:0] first;
    logic [5:0]  count;
    for (int i = 0; i < 34; i++) begin
      nonzero[i] = |digits[4*i +: 4];
    end
    seen = or_from_top(nonzero);
    for (int i = 0; i < 34; i++) begin
      first[i] = nonzero[i] & ((i == 33) ? 1'b1 : ~seen[i + 1]);
    end
    count = {6{~seen[0]}} & 6'd34;
    for (int i = 0; i < 34; i++) begin
      count = count | ({6{first[i]}} & 6'(33 - i));
    end
    return count;
  endfunction

  // ==========================================================================
  // Stage 1: field decode
  // ==========================================================================

  logic [127:0]    operand [2];
  logic            field_sign [2];
  logic [4:0]      field_combination [2];
  logic [11:0]     field_continuation [2];
  logic [109:0]    field_trailing [2];
  logic            is_nan [2];
  logic            is_snan [2];
  logic            is_inf [2];
  logic [1:0]      exponent_top [2];
  logic [3:0]      leading_digit [2];
  logic [13:0]     biased_exponent [2];
  logic [4*33-1:0] trailing_digits [2];
  logic [4*34-1:0] coefficient [2];
  logic [109:0]    canonical_trailing [2];

  assign operand[0] = operand_a;
  assign operand[1] = operand_b;

  for (genvar side = 0; side < 2; side++) begin : g_decode
    always_comb begin
      if (format) begin
        field_sign[side]         = operand[side][127];
        field_combination[side]  = operand[side][126:122];
        field_continuation[side] = operand[side][121:110];
        field_trailing[side]     = operand[side][109:0];
      end else begin
        field_sign[side]         = operand[side][63];
        field_combination[side]  = operand[side][62:58];
        field_continuation[side] = {4'b0, operand[side][57:50]};
        field_trailing[side]     = {60'b0, operand[side][49:0]};
      end
    end

    assign is_nan[side]  = field_combination[side] == 5'b11111;
    assign is_inf[side]  = field_combination[side] == 5'b11110;
    assign is_snan[side] = is_nan[side] & (format ? field_continuation[side][11] : field_continuation[side][7]);

    always_comb begin
      if (field_combination[side][4:3] == 2'b11) begin
        exponent_top[side]  = field_combination[side][2:1];
        leading_digit[side] = {3'b100, field_combination[side][0]};
      end else begin
        exponent_top[side]  = field_combination[side][4:3];
        leading_digit[side] = {1'b0, field_combination[side][2:0]};
      end
    end

    assign biased_exponent[side] = format ? {exponent_top[side], field_continuation[side]}
                                          : {4'b0, exponent_top[side], field_continuation[side][7:0]};

    for (genvar declet = 0; declet < 11; declet++) begin : g_declet
      assign trailing_digits[side][12*declet +: 12]    = declet_to_bcd(field_trailing[side][10*declet +: 10]);
      assign canonical_trailing[side][10*declet +: 10] = canonical_declet(field_trailing[side][10*declet +: 10]);
    end

    always_comb begin
      coefficient[side] = {4'b0, trailing_digits[side]};
      if (format) begin
        coefficient[side][4*33 +: 4] = leading_digit[side];
      end else begin
        coefficient[side][4*15 +: 4] = leading_digit[side];
      end
    end
  end

  // Stage 1 registers
  logic            s1_valid;
  logic            s1_opcode;
  logic            s1_format;
  logic [2:0]      s1_round_mode;
  logic            s1_sign [2];
  logic            s1_nan [2];
  logic            s1_snan [2];
  logic            s1_inf [2];
  logic            s1_zero [2];
  logic [4*34-1:0] s1_coefficient [2];
  logic [5:0]      s1_leading_zeros [2];
  logic [13:0]     s1_exponent_a;
  logic            s1_nan_sign;
  logic [109:0]    s1_nan_payload;

  logic signed [16:0] s1_exponent_difference;
  logic signed [16:0] s1_tiny_reference;
  logic signed [16:0] s1_base_reference;
  logic signed [16:0] s1_fold_reference;
  logic signed [16:0] s1_overflow_reference;

  logic               pick_nan_b;
  logic signed [16:0] exponent_a;
  logic signed [16:0] exponent_difference;
  logic signed [16:0] format_bias;
  logic signed [16:0] format_etop;
  logic signed [16:0] format_emax;

  assign format_bias         = format ? BIAS_128 : BIAS_64;
  assign format_etop         = format ? ETOP_128 : ETOP_64;
  assign format_emax         = format ? EMAX_128 : EMAX_64;
  assign exponent_a          = signed'({3'b0, biased_exponent[0]});
  assign exponent_difference = exponent_a - signed'({3'b0, biased_exponent[1]});

  // NaN operand order: sNaN in a, sNaN in b, qNaN in a, qNaN in b
  assign pick_nan_b = ~opcode & (is_snan[1] & ~is_snan[0] | is_nan[1] & ~is_nan[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      s1_opcode              <= opcode;
      s1_format              <= format;
      s1_round_mode          <= round_mode;
      s1_exponent_a          <= biased_exponent[0];
      s1_exponent_difference <= exponent_difference;
      s1_tiny_reference      <= exponent_difference + format_bias;
      s1_base_reference      <= opcode ? exponent_a + format_bias - 17'sd36
                                       : exponent_difference + format_bias - 17'sd35;
      s1_fold_reference      <= format_etop + 17'sd35 - exponent_difference;
      s1_overflow_reference  <= exponent_difference - format_emax - 17'sd2;
      s1_nan_sign            <= pick_nan_b ? field_sign[1] : field_sign[0];
      s1_nan_payload         <= pick_nan_b ? canonical_trailing[1] : canonical_trailing[0];
      for (int side = 0; side < 2; side++) begin
        s1_sign[side]          <= field_sign[side];
        s1_nan[side]           <= is_nan[side];
        s1_snan[side]          <= is_snan[side];
        s1_inf[side]           <= is_inf[side];
        s1_zero[side]          <= ~is_nan[side] & ~is_inf[side] & ~|coefficient[side];
        s1_coefficient[side]   <= coefficient[side];
        s1_leading_zeros[side] <= leading_zero_digits(coefficient[side]);
      end
    end
  end

  // ==========================================================================
  // Stage 2: normalization
  // ==========================================================================

  logic [4*34-1:0] normal_a;
  logic [4*34-1:0] normal_b;
  logic            parity;

  assign normal_a = s1_coefficient[0] << (4 * s1_leading_zeros[0]);
  assign normal_b = s1_coefficient[1] << (4 * s1_leading_zeros[1]);
  assign parity   = s1_exponent_a[0] ^ s1_leading_zeros[0][0];

  logic signed [16:0] bias;
  logic [5:0]         digits;
  logic [13:0]        qmax;

  assign bias   = s1_format ? BIAS_128 : BIAS_64;
  assign digits = s1_format ? DIGITS_128 : DIGITS_64;
  assign qmax   = s1_format ? QMAX_128 : QMAX_64;

  // ==========================================================================
  // Stage 2: quotient exponent
  // ==========================================================================

  // Every exponent-derived field is e plus a constant. The stage 1 references carry
  // qa - qb and the constant, so stage 2 only adds lzb - lza, once for each outcome of
  // the significand compare, and stage 3 selects.
  logic signed [16:0] leading_difference;
  logic signed [16:0] root_adjust;

  assign leading_difference = signed'({11'b0, s1_leading_zeros[1]}) - signed'({11'b0, s1_leading_zeros[0]});
  assign root_adjust        = signed'({16'b0, parity}) - signed'({11'b0, s1_leading_zeros[0]});

  logic signed [16:0] candidate_above_tiny [2];
  logic signed [16:0] candidate_base_sum [2];
  logic signed [16:0] candidate_fold [2];
  logic signed [16:0] candidate_above_overflow [2];
  logic signed [16:0] candidate_base [2];
  logic [5:0]         candidate_digits [2];
  logic               candidate_below_zero [2];
  logic [5:0]         candidate_fold_shift [2];
  logic               candidate_overflow [2];
  logic               candidate_overflow_on_carry [2];
  logic signed [16:0] root_base_sum;

  assign root_base_sum = s1_base_reference + root_adjust;

  for (genvar step = 0; step < 2; step++) begin : g_candidate
    assign candidate_above_tiny[step]     = s1_tiny_reference + leading_difference + 17'(step);
    assign candidate_base_sum[step]       = s1_base_reference + leading_difference + 17'(step);
    assign candidate_fold[step]           = s1_fold_reference - leading_difference - 17'(step);
    assign candidate_above_overflow[step] = s1_overflow_reference + leading_difference + 17'(step);

    always_comb begin
      if (s1_opcode) begin
        candidate_below_zero[step] = 1'b0;
        candidate_digits[step]     = digits;
        candidate_base[step]       = root_base_sum >>> 1;
      end else if (candidate_above_tiny[step] < 0) begin
        candidate_below_zero[step] = 1'b1;
        candidate_digits[step]     = 6'd0;
        candidate_base[step]       = -17'sd35;
      end else if (candidate_above_tiny[step] >= signed'({11'b0, digits})) begin
        candidate_below_zero[step] = 1'b0;
        candidate_digits[step]     = digits;
        candidate_base[step]       = candidate_base_sum[step];
      end else begin
        candidate_below_zero[step] = 1'b0;
        candidate_digits[step]     = candidate_above_tiny[step][5:0];
        candidate_base[step]       = candidate_base_sum[step];
      end
    end

    always_comb begin
      if (s1_opcode) begin
        candidate_fold_shift[step] = 6'd63;
      end else if (candidate_fold[step] < 0) begin
        candidate_fold_shift[step] = 6'd0;
      end else if (candidate_fold[step] > 17'sd63) begin
        candidate_fold_shift[step] = 6'd63;
      end else begin
        candidate_fold_shift[step] = candidate_fold[step][5:0];
      end
    end

    assign candidate_overflow[step]          = ~s1_opcode & (candidate_above_overflow[step] >= 0);
    assign candidate_overflow_on_carry[step] = ~s1_opcode & (candidate_above_overflow[step] == -17'sd1);
  end

  // Ideal exponent distance 35 + ideal - e
  logic [6:0] divide_ideal [2];
  logic [5:0] divide_ideal_shift [2];
  logic [5:0] root_ideal;
  logic [5:0] candidate_ideal_shift [2];

  for (genvar step = 0; step < 2; step++) begin : g_ideal
    assign divide_ideal[step]          = 7'd35 - 7'(step) + {1'b0, s1_leading_zeros[0]} - {1'b0, s1_leading_zeros[1]};
    assign divide_ideal_shift[step]    = divide_ideal[step][6] ? 6'd63 : divide_ideal[step][5:0];
    assign candidate_ideal_shift[step] = s1_opcode ? root_ideal : divide_ideal_shift[step];
  end

  assign root_ideal = 6'd18 + {1'b0, s1_leading_zeros[0][5:1]} - {5'b0, s1_exponent_a[0] & ~s1_leading_zeros[0][0]};

  // ==========================================================================
  // Stage 2: special results
  // ==========================================================================

  logic               result_sign;
  logic               special_any;
  logic [2:0]         special_kind;
  logic [13:0]        zero_exponent;
  logic [1:0]         special_exception_bits;
  logic signed [16:0] zero_quotient_exponent;

  localparam logic [2:0] KIND_NAN      = 3'd0;
  localparam logic [2:0] KIND_INVALID  = 3'd1;
  localparam logic [2:0] KIND_INFINITY = 3'd2;
  localparam logic [2:0] KIND_ZERO     = 3'd3;

  assign result_sign            = s1_opcode ? s1_sign[0] : s1_sign[0] ^ s1_sign[1];
  assign zero_quotient_exponent = s1_exponent_difference + bias;

  always_comb begin
    special_any            = 1'b1;
    special_kind           = KIND_ZERO;
    special_exception_bits = 2'b00;
    zero_exponent          = 14'd0;
    if (s1_opcode) begin
      if (s1_nan[0]) begin
        special_kind           = KIND_NAN;
        special_exception_bits = {s1_snan[0], 1'b0};
      end else if (s1_zero[0]) begin
        // Biased floor(q/2) is half the biased exponent plus half the bias, which is even.
        special_kind  = KIND_ZERO;
        zero_exponent = {1'b0, s1_exponent_a[13:1]} + (s1_format ? 14'd3088 : 14'd199);
      end else if (s1_sign[0]) begin
        special_kind           = KIND_INVALID;
        special_exception_bits = 2'b10;
      end else if (s1_inf[0]) begin
        special_kind = KIND_INFINITY;
      end else begin
        special_any = 1'b0;
      end
    end else begin
      if (s1_nan[0] | s1_nan[1]) begin
        special_kind           = KIND_NAN;
        special_exception_bits = {s1_snan[0] | s1_snan[1], 1'b0};
      end else if (s1_inf[0] & s1_inf[1]) begin
        special_kind           = KIND_INVALID;
        special_exception_bits = 2'b10;
      end else if (s1_inf[0]) begin
        special_kind = KIND_INFINITY;
      end else if (s1_inf[1]) begin
        special_kind  = KIND_ZERO;
        zero_exponent = 14'd0;
      end else if (s1_zero[1] & s1_zero[0]) begin
        special_kind           = KIND_INVALID;
        special_exception_bits = 2'b10;
      end else if (s1_zero[1]) begin
        special_kind           = KIND_INFINITY;
        special_exception_bits = 2'b01;
      end else if (s1_zero[0]) begin
        special_kind = KIND_ZERO;
        if (zero_quotient_exponent < 0) begin
          zero_exponent = 14'd0;
        end else if (zero_quotient_exponent > signed'({3'b0, qmax})) begin
          zero_exponent = qmax;
        end else begin
          zero_exponent = zero_quotient_exponent[13:0];
        end
      end else begin
        special_any = 1'b0;
      end
    end
  end

  logic [127:0] special_encoding;
  logic         special_encoding_sign;

  always_comb begin
    case (special_kind)
      KIND_NAN:     special_encoding_sign = s1_nan_sign;
      KIND_INVALID: special_encoding_sign = 1'b0;
      default:      special_encoding_sign = result_sign;
    endcase
  end

  always_comb begin
    special_encoding = 128'b0;
    if (s1_format) begin
      case (special_kind)
        KIND_NAN:      special_encoding = {special_encoding_sign, 5'b11111, 12'b0, s1_nan_payload};
        KIND_INVALID:  special_encoding = {special_encoding_sign, 5'b11111, 122'b0};
        KIND_INFINITY: special_encoding = {special_encoding_sign, 5'b11110, 122'b0};
        default:       special_encoding = {special_encoding_sign, zero_exponent[13:12], 3'b000, zero_exponent[11:0], 110'b0};
      endcase
    end else begin
      case (special_kind)
        KIND_NAN:      special_encoding = {64'b0, special_encoding_sign, 5'b11111, 8'b0, s1_nan_payload[49:0]};
        KIND_INVALID:  special_encoding = {64'b0, special_encoding_sign, 5'b11111, 58'b0};
        KIND_INFINITY: special_encoding = {64'b0, special_encoding_sign, 5'b11110, 58'b0};
        default:       special_encoding = {64'b0, special_encoding_sign, zero_exponent[9:8], 3'b000, zero_exponent[7:0], 50'b0};
      endcase
    end
  end

  // ==========================================================================
  // Stage 2 registers
  // ==========================================================================

  logic            s2_valid;
  logic [1:0]      special_exceptions;
  logic [4*34-1:0] s2_normal_a;
  logic [5:0]      s2_digits [2];
  logic            s2_below_zero [2];
  logic [13:0]     s2_base [2];
  logic [5:0]      s2_ideal_shift [2];
  logic [5:0]      s2_fold_shift [2];
  logic            s2_overflow [2];
  logic            s2_overflow_on_carry [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  assign valid         = s2_valid;
  assign special_flags = {special_exceptions, 3'b000};

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      special            <= special_any;
      special_result     <= special_encoding;
      special_exceptions <= special_exception_bits;
      fx                 <= s1_opcode ? normal_a : normal_b;
      x_eff              <= parity ? {4'b0, normal_a} : {normal_a, 4'b0};
      x_parity           <= parity;
      x_top              <= s1_opcode ? normal_a[4*26 +: 32] : normal_b[4*26 +: 32];
      context_opcode     <= s1_opcode;
      context_format     <= s1_format;
      context_sign       <= result_sign;
      context_round_mode <= s1_round_mode;
      s2_normal_a        <= normal_a;
      for (int step = 0; step < 2; step++) begin
        s2_digits[step]            <= candidate_digits[step];
        s2_below_zero[step]        <= candidate_below_zero[step];
        s2_base[step]              <= candidate_base[step][13:0];
        s2_ideal_shift[step]       <= candidate_ideal_shift[step];
        s2_fold_shift[step]        <= candidate_fold_shift[step];
        s2_overflow[step]          <= candidate_overflow[step];
        s2_overflow_on_carry[step] <= candidate_overflow_on_carry[step];
      end
    end
  end

  // ==========================================================================
  // Stage 3: significand compare
  // ==========================================================================

  // The compare result is needed first by the dividend multiply and by rounding, many
  // cycles later, so it takes a stage of its own after the seed fields are out.
  logic raise_exponent;

  assign raise_exponent = ~context_opcode & (s2_normal_a >= fx);

  always_ff @(posedge clk) begin
    if (rst) begin
      context_valid <= 1'b0;
    end else begin
      context_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      fy                        <= raise_exponent ? {4'b0, s2_normal_a} : {s2_normal_a, 4'b0};
      round_digits              <= s2_digits[raise_exponent];
      round_below_zero          <= s2_below_zero[raise_exponent];
      context_exponent_base     <= s2_base[raise_exponent];
      context_ideal_shift       <= s2_ideal_shift[raise_exponent];
      context_fold_shift        <= s2_fold_shift[raise_exponent];
      context_overflow          <= s2_overflow[raise_exponent];
      context_overflow_on_carry <= s2_overflow_on_carry[raise_exponent];
    end
  end

endmodule
