// ============================================================================
// dfdiv_round.sv
// Trial quotient, remainder sign and round decision
// ============================================================================

module dfdiv_round (
  input  logic            clk,
  input  logic            rst,

  input  logic            form_start,
  input  logic [4*36-1:0] quotient_estimate,
  input  logic [5:0]      round_digits,
  input  logic            round_below_zero,
  output logic [4*36-1:0] quotient_trial,

  input  logic            round_start,
  input  logic            remainder_carry,
  input  logic [4*74-1:0] remainder_product,
  input  logic            sign,
  input  logic [2:0]      round_mode,
  output logic            rounded_valid,
  output logic [4*36-1:0] rounded,
  output logic            inexact
);

  localparam logic [2:0] MODE_HALF_EVEN = 3'd0;
  localparam logic [2:0] MODE_HALF_UP   = 3'd1;
  localparam logic [2:0] MODE_HALF_DOWN = 3'd2;
  localparam logic [2:0] MODE_CEILING   = 3'd3;
  localparam logic [2:0] MODE_FLOOR     = 3'd4;
  localparam logic [2:0] MODE_DOWN      = 3'd5;
  localparam logic [2:0] MODE_UP        = 3'd6;
  localparam logic [2:0] MODE_05UP      = 3'd7;

  localparam logic [4*36-1:0] FRACTION_ONE = {4'd1, 140'b0};

  // ==========================================================================
  // Functions
  // ==========================================================================

  function automatic logic [35:0] and_below(input logic [35:0] bits);
    logic [35:0] inclusive;
    inclusive = bits;
    for (int distance = 1; distance < 36; distance = distance * 2) begin
      for (int i = 35; i >= distance; i--) begin
        inclusive[i] = inclusive[i] & inclusive[i - distance];
      end
    end
    return {inclusive[34:0], 1'b1};
  endfunction

  function automatic logic [3:0] digit_plus_one(input logic [3:0] digit);
    return (digit == 4'd9) ? 4'd0 : digit + 4'd1;
  endfunction

  function automatic logic [3:0] digit_minus_one(input logic [3:0] digit);
    return (digit == 4'd0) ? 4'd9 : digit - 4'd1;
  endfunction

  // ==========================================================================
  // Digit position masks
  // ==========================================================================

  logic [35:0] keep_rounded;
  logic [35:0] keep_trial;
  logic [35:0] guard_select;
  logic [35:0] last_select;

  for (genvar i = 0; i < 36; i++) begin : g_mask
    assign keep_rounded[i] = 7'(i) + {1'b0, round_digits} >= 7'd35;
    assign keep_trial[i]   = 7'(i) + {1'b0, round_digits} >= 7'd34;
  end

  assign guard_select = keep_trial & ~keep_rounded;
  assign last_select  = keep_rounded & ~{keep_rounded[34:0], 1'b0};

  // ==========================================================================
  // Shared incrementer
  // ==========================================================================

  // One incrementer serves both the trial quotient (position p+1 of Q') and the rounded-up
  // candidate (position p of Q''), because the two uses never fall in the same cycle.
  logic [4*36-1:0] increment_source;
  logic [35:0]     increment_keep;
  logic [35:0]     increment_pass;
  logic [35:0]     increment_carry;
  logic [4*36-1:0] increment_result;

  assign increment_source = form_start ? quotient_estimate : quotient_trial;
  assign increment_keep   = form_start ? keep_trial : keep_rounded;

  for (genvar i = 0; i < 36; i++) begin : g_increment
    assign increment_pass[i] = ~increment_keep[i] | (increment_source[4*i +: 4] == 4'd9);
  end

  assign increment_carry = and_below(increment_pass);

  for (genvar i = 0; i < 36; i++) begin : g_increment_digit
    always_comb begin
      if (!increment_keep[i]) begin
        increment_result[4*i +: 4] = 4'd0;
      end else if (increment_carry[i]) begin
        increment_result[4*i +: 4] = digit_plus_one(increment_source[4*i +: 4]);
      end else begin
        increment_result[4*i +: 4] = increment_source[4*i +: 4];
      end
    end
  end

  // ==========================================================================
  // Decrementer and truncation
  // ==========================================================================

  logic [35:0]     decrement_pass;
  logic [35:0]     decrement_borrow;
  logic [4*36-1:0] decrement_result;
  logic [4*36-1:0] truncated;

  for (genvar i = 0; i < 36; i++) begin : g_decrement
    assign decrement_pass[i] = ~keep_rounded[i] | (quotient_trial[4*i +: 4] == 4'd0);
  end

  assign decrement_borrow = and_below(decrement_pass);

  for (genvar i = 0; i < 36; i++) begin : g_decrement_digit
    assign truncated[4*i +: 4] = keep_rounded[i] ? quotient_trial[4*i +: 4] : 4'd0;

    always_comb begin
      if (!keep_rounded[i]) begin
        decrement_result[4*i +: 4] = 4'd0;
      end else if (decrement_borrow[i]) begin
        decrement_result[4*i +: 4] = digit_minus_one(quotient_trial[4*i +: 4]);
      end else begin
        decrement_result[4*i +: 4] = quotient_trial[4*i +: 4];
      end
    end
  end

  // ==========================================================================
  // Guard and last digits of Q''
  // ==========================================================================

  logic [3:0] trial_guard;
  logic [3:0] trial_last;

  always_comb begin
    trial_guard = 4'd0;
    trial_last  = 4'd0;
    for (int i = 0; i < 36; i++) begin
      trial_guard = trial_guard | ({4{guard_select[i]}} & quotient_trial[4*i +: 4]);
      trial_last  = trial_last | ({4{last_select[i]}} & quotient_trial[4*i +: 4]);
    end
  end

  // ==========================================================================
  // Remainder sign
  // ==========================================================================

  logic remainder_negative;
  logic remainder_positive;

  assign remainder_negative = remainder_carry & (|remainder_product);
  assign remainder_positive = ~remainder_carry;

  // ==========================================================================
  // Guard, sticky and last digit of the exact quotient
  // ==========================================================================

  logic [3:0] guard;
  logic       sticky;
  logic [3:0] last;
  logic       from_below;

  always_comb begin
    guard      = trial_guard;
    sticky     = remainder_positive;
    last       = trial_last;
    from_below = 1'b0;
    if (round_below_zero) begin
      guard  = 4'd0;
      sticky = 1'b1;
      last   = 4'd0;
    end else if (remainder_negative) begin
      sticky = 1'b1;
      if (trial_guard == 4'd0) begin
        guard      = 4'd9;
        last       = digit_minus_one(trial_last);
        from_below = 1'b1;
      end else begin
        guard = trial_guard - 4'd1;
      end
    end
  end

  // ==========================================================================
  // Round decision
  // ==========================================================================

  logic lost;
  logic above_half;
  logic at_half;
  logic increment;

  assign lost       = (guard != 4'd0) | sticky;
  assign above_half = (guard > 4'd5) | ((guard == 4'd5) & sticky);
  assign at_half    = (guard == 4'd5) & ~sticky;

  always_comb begin
    case (round_mode)
      MODE_HALF_EVEN: increment = above_half | (at_half & last[0]);
      MODE_HALF_UP:   increment = above_half | at_half;
      MODE_HALF_DOWN: increment = above_half;
      MODE_CEILING:   increment = lost & ~sign;
      MODE_FLOOR:     increment = lost & sign;
      MODE_DOWN:      increment = 1'b0;
      MODE_UP:        increment = lost;
      MODE_05UP:      increment = lost & ((last == 4'd0) | (last == 4'd5));
      default:        increment = 1'b0;
    endcase
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (form_start) begin
      quotient_trial <= increment_result;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rounded_valid <= 1'b0;
    end else begin
      rounded_valid <= round_start;
    end
  end

  always_ff @(posedge clk) begin
    if (round_start) begin
      inexact <= lost;
      if (round_below_zero) begin
        rounded <= increment ? FRACTION_ONE : '0;
      end else if (from_below) begin
        rounded <= increment ? truncated : decrement_result;
      end else begin
        rounded <= increment ? increment_result : truncated;
      end
    end
  end

endmodule
