// ============================================================================
// dfdiv_pack.sv
// Result exponent, encoding and flags
// ============================================================================

module dfdiv_pack (
  input  logic            clk,
  input  logic            rst,
  input  logic            start,
  input  logic [4*36-1:0] rounded,
  input  logic            inexact,
  input  logic            table_error,
  input  logic            special,
  input  logic [127:0]    special_result,
  input  logic [4:0]      special_flags,
  input  logic            format,
  input  logic            sign,
  input  logic [2:0]      round_mode,
  input  logic [5:0]      round_digits,
  input  logic [13:0]     exponent_base,
  input  logic [5:0]      ideal_shift,
  input  logic [5:0]      fold_shift,
  input  logic            overflow,
  input  logic            overflow_on_carry,

  output logic            valid,
  output logic [127:0]    result,
  output logic [4:0]      flags
);

  localparam logic [2:0] MODE_CEILING = 3'd3;
  localparam logic [2:0] MODE_FLOOR   = 3'd4;
  localparam logic [2:0] MODE_DOWN    = 3'd5;
  localparam logic [2:0] MODE_05UP    = 3'd7;

  localparam logic [127:0] LARGEST_128 = {1'b0, 5'b11101, 12'hfff, {11{10'h0ff}}};
  localparam logic [127:0] LARGEST_64  = {64'b0, 1'b0, 5'b11101, 8'hff, {5{10'h0ff}}};

  // ==========================================================================
  // Functions
  // ==========================================================================

  function automatic logic [9:0] bcd_to_declet(input logic [11:0] digits);
    logic [3:0] hundreds;
    logic [3:0] tens;
    logic [3:0] units;
    logic [9:0] declet;
    hundreds = digits[11:8];
    tens     = digits[7:4];
    units    = digits[3:0];
    case ({hundreds[3], tens[3], units[3]})
      3'b000:  declet = {hundreds[2:0], tens[2:0], 1'b0, units[2:0]};
      3'b001:  declet = {hundreds[2:0], tens[2:0], 3'b100, units[0]};
      3'b010:  declet = {hundreds[2:0], units[2:1], tens[0], 3'b101, units[0]};
      3'b011:  declet = {hundreds[2:0], 2'b10, tens[0], 3'b111, units[0]};
      3'b100:  declet = {units[2:1], hundreds[0], tens[2:0], 3'b110, units[0]};
      3'b101:  declet = {tens[2:1], hundreds[0], 2'b01, tens[0], 3'b111, units[0]};
      3'b110:  declet = {units[2:1], hundreds[0], 2'b00, tens[0], 3'b111, units[0]};
      default: declet = {2'b00, hundreds[0], 2'b11, tens[0], 3'b111, units[0]};
    endcase
    return declet;
  endfunction

  function automatic logic [4:0] combination(input logic [1:0] exponent_top, input logic [3:0] leading);
    return leading[3] ? {2'b11, exponent_top, leading[0]} : {exponent_top, leading[2:0]};
  endfunction

  function automatic logic [34:0] or_from_bottom(input logic [34:0] bits);
    logic [34:0] result_bits;
    result_bits = bits;
    for (int distance = 1; distance < 35; distance = distance * 2) begin
      for (int i = 34; i >= distance; i--) begin
        result_bits[i] = result_bits[i] | result_bits[i - distance];
      end
    end
    return result_bits;
  endfunction

  function automatic logic [5:0] trailing_zero_digits(input logic [4*35-1:0] digits);
    logic [34:0] nonzero;
    logic [34:0] seen;
    logic [34:0] first;
    logic [5:0]  count;
    for (int i = 0; i < 35; i++) begin
      nonzero[i] = |digits[4*i +: 4];
    end
    seen = or_from_bottom(nonzero);
    for (int i = 0; i < 35; i++) begin
      first[i] = nonzero[i] & ((i == 0) ? 1'b1 : ~seen[i - 1]);
    end
    count = {6{~seen[34]}} & 6'd35;
    for (int i = 0; i < 35; i++) begin
      count = count | ({6{first[i]}} & 6'(i));
    end
    return count;
  endfunction

  // ==========================================================================
  // Stage 1: coefficient shift and flags
  // ==========================================================================

  logic       carry_out;
  logic       full_precision;
  logic [5:0] exact_shift;
  logic [5:0] inexact_shift;
  logic [5:0] trailing_zeros;
  logic       overflow_now;

  assign carry_out      = rounded[4*35 +: 4] != 4'd0;
  assign full_precision = round_digits == (format ? 6'd34 : 6'd16);
  assign trailing_zeros = trailing_zero_digits(rounded[4*35-1:0]);
  assign inexact_shift  = 6'd35 - round_digits + {5'b0, carry_out & full_precision};
  assign overflow_now   = overflow | (overflow_on_carry & carry_out);

  // Exact results keep the exponent nearest the ideal one, below the fold-down
  // limit and, for a subnormal result, at or above Etiny (the rounding position).
  always_comb begin
    exact_shift = trailing_zeros;
    if (ideal_shift < exact_shift) begin
      exact_shift = ideal_shift;
    end
    if (fold_shift < exact_shift) begin
      exact_shift = fold_shift;
    end
    if (!full_precision && exact_shift < inexact_shift) begin
      exact_shift = inexact_shift;
    end
  end

  logic            s1_valid;
  logic [4*36-1:0] s1_rounded;
  logic [5:0]      s1_shift;
  logic            s1_overflow;
  logic            s1_underflow;
  logic            s1_inexact;
  logic            s1_table_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      s1_rounded     <= rounded;
      s1_shift       <= inexact ? inexact_shift : exact_shift;
      s1_overflow    <= overflow_now;
      s1_underflow   <= inexact & ~full_precision & ~overflow_now;
      s1_inexact     <= inexact | overflow_now;
      s1_table_error <= table_error;
    end
  end

  // ==========================================================================
  // Stage 2: encoding
  // ==========================================================================

  logic [4*34-1:0] coefficient;
  logic [13:0]     biased_exponent;
  logic [109:0]    declets;
  logic [127:0]    finite_encoding;

  assign coefficient     = 136'(s1_rounded >> (4 * s1_shift));
  assign biased_exponent = exponent_base + {8'b0, s1_shift};

  for (genvar group = 0; group < 11; group++) begin : g_declet
    assign declets[10*group +: 10] = bcd_to_declet(coefficient[12*group +: 12]);
  end

  always_comb begin
    if (format) begin
      finite_encoding = {sign, combination(biased_exponent[13:12], coefficient[4*33 +: 4]),
                 biased_exponent[11:0], declets};
    end else begin
      finite_encoding = {64'b0, sign, combination(biased_exponent[9:8], coefficient[4*15 +: 4]),
                 biased_exponent[7:0], declets[49:0]};
    end
  end

  // Overflow result
  logic         overflow_to_largest;
  logic [127:0] overflow_encoding;

  always_comb begin
    case (round_mode)
      MODE_CEILING: overflow_to_largest = sign;
      MODE_FLOOR:   overflow_to_largest = ~sign;
      MODE_DOWN:    overflow_to_largest = 1'b1;
      MODE_05UP:    overflow_to_largest = 1'b1;
      default:      overflow_to_largest = 1'b0;
    endcase
  end

  always_comb begin
    if (format) begin
      overflow_encoding = overflow_to_largest ? LARGEST_128 : {1'b0, 5'b11110, 122'b0};
      overflow_encoding[127] = sign;
    end else begin
      overflow_encoding = overflow_to_largest ? LARGEST_64 : {64'b0, 1'b0, 5'b11110, 58'b0};
      overflow_encoding[63] = sign;
    end
  end

  // ==========================================================================
  // Result registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else begin
      valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      if (s1_table_error) begin
        result <= format ? {1'b0, 5'b11111, 122'b0} : {64'b0, 1'b0, 5'b11111, 58'b0};
        flags  <= 5'b0;
      end else if (special) begin
        result <= special_result;
        flags  <= special_flags;
      end else if (s1_overflow) begin
        result <= overflow_encoding;
        flags  <= 5'b00101;
      end else begin
        result <= finite_encoding;
        flags  <= {3'b0, s1_underflow, s1_inexact};
      end
    end
  end

endmodule
