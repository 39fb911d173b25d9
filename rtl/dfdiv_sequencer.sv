// ============================================================================
// dfdiv_sequencer.sv
// Operation steps, precision schedule and operand formatting
// ============================================================================

module dfdiv_sequencer #(
  parameter int DIGITS_PER_PASS = 12
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic            accept,
  input  logic            kill,
  output logic            busy,
  output logic            idle_next,

  input  logic            unpack_valid,
  input  logic            context_valid,
  input  logic            special,
  input  logic            opcode,
  input  logic            format,
  input  logic [4*34-1:0] fx,
  input  logic [4*35-1:0] fy,
  input  logic [4*35-1:0] x_eff,

  output logic            seed_read,
  input  logic            seed_valid,
  input  logic [4*6-1:0]  c0,
  input  logic [4*9-1:0]  x_mod,
  input  logic            parity_error,
  output logic            parity_error_event,

  output logic            mul_start,
  output logic            mul_flush,
  output logic [4*36-1:0] multiplicand,
  output logic [4*38-1:0] multiplier,
  output logic [4*74-1:0] addend,
  output logic [2:0]      passes,
  input  logic            mul_done,
  input  logic [4*74-1:0] product,

  output logic            form_start,
  input  logic [4*36-1:0] quotient_trial,
  output logic            round_start,
  input  logic            rounded_valid,

  output logic            pack_start,
  output logic            table_error,
  input  logic            pack_valid,
  output logic            result_load
);

  // ==========================================================================
  // Step table
  // ==========================================================================

  localparam int MAX_PASSES = 7;

  if ((38 + DIGITS_PER_PASS - 1) / DIGITS_PER_PASS > MAX_PASSES) begin : g_bad_width
    $fatal(1, "a 38-digit multiplier needs more passes than the passes port holds");
  end

  typedef enum logic [2:0] {
    A_SEED,
    A_DIVISOR,
    A_COMPLEMENT,
    A_NUMERATOR,
    A_NUMERATOR_UP,
    A_RECIPROCAL,
    A_RECIPROCAL_TOP,
    A_ADJUSTED
  } a_select_t;

  typedef enum logic [2:0] {
    B_COEFFICIENT,
    B_RECIPROCAL,
    B_SEED_PRODUCT,
    B_PRODUCT,
    B_ERROR,
    B_SQUARE,
    B_ADJUSTED
  } b_select_t;

  typedef enum logic [1:0] {
    ADD_NONE,
    ADD_RECIPROCAL,
    ADD_NUMERATOR,
    ADD_REMAINDER
  } addend_select_t;

  typedef enum logic [2:0] {
    CAPTURE_NONE,
    CAPTURE_SEED,
    CAPTURE_PRODUCT,
    CAPTURE_HALF,
    CAPTURE_QUOTIENT,
    CAPTURE_REMAINDER
  } capture_t;

  typedef struct packed {
    logic [7:0]  a_hot;
    logic [6:0]  b_hot;
    logic [3:0]  addend_hot;
    capture_t    capture;
    logic        wait_cycle;
    logic        last;
    logic [2:0]  passes;
    logic [37:0] b_mask;
    logic [37:0] keep_mask;
  } step_row_t;

  function automatic logic [37:0] top_digits(int count);
    logic [37:0] mask;
    for (int digit = 0; digit < 38; digit++) begin
      mask[digit] = (digit >= 38 - count);
    end
    return mask;
  endfunction

  function automatic step_row_t make_row(a_select_t a, b_select_t b, int digits,
                                         addend_select_t add, capture_t capture,
                                         int keep, logic wait_cycle, logic last);
    step_row_t row;
    row.a_hot = 8'(1) << a;
    row.b_hot = 7'(1) << b;
    row.addend_hot = 4'(1) << add;
    row.capture = capture;
    row.wait_cycle = wait_cycle;
    row.last = last;
    row.passes = 3'((digits + DIGITS_PER_PASS - 1) / DIGITS_PER_PASS);
    row.b_mask = top_digits(digits);
    row.keep_mask = top_digits(keep);
    return row;
  endfunction

  // Microprogram
  // One row per multiply: multiplicand, multiplier, multiplier digits,
  // addend, capture, digits kept in R, idle cycle before the start, last.
  function automatic step_row_t step_row(logic root, logic wide, logic [3:0] index);
    step_row_t row;
    unique case ({root, wide, index})
      // divide, decimal64
      {2'b00, 4'd0}:  row = make_row(A_SEED,           B_COEFFICIENT,  6,  ADD_NONE,       CAPTURE_SEED,      6,  1'b0, 1'b0);
      {2'b00, 4'd1}:  row = make_row(A_DIVISOR,        B_SEED_PRODUCT, 6,  ADD_NONE,       CAPTURE_NONE,      0,  1'b0, 1'b0);
      {2'b00, 4'd2}:  row = make_row(A_COMPLEMENT,     B_RECIPROCAL,   6,  ADD_NONE,       CAPTURE_PRODUCT,   8,  1'b0, 1'b0);
      {2'b00, 4'd3}:  row = make_row(A_DIVISOR,        B_PRODUCT,      8,  ADD_NONE,       CAPTURE_NONE,      0,  1'b0, 1'b0);
      {2'b00, 4'd4}:  row = make_row(A_COMPLEMENT,     B_RECIPROCAL,   8,  ADD_NONE,       CAPTURE_PRODUCT,   14, 1'b0, 1'b0);
      {2'b00, 4'd5}:  row = make_row(A_DIVISOR,        B_PRODUCT,      14, ADD_NONE,       CAPTURE_NONE,      0,  1'b0, 1'b0);
      {2'b00, 4'd6}:  row = make_row(A_COMPLEMENT,     B_RECIPROCAL,   14, ADD_NONE,       CAPTURE_PRODUCT,   26, 1'b0, 1'b0);
      {2'b00, 4'd7}:  row = make_row(A_NUMERATOR,      B_PRODUCT,      26, ADD_NONE,       CAPTURE_QUOTIENT,  0,  1'b0, 1'b0);
      {2'b00, 4'd8}:  row = make_row(A_DIVISOR,        B_ADJUSTED,     18, ADD_REMAINDER,  CAPTURE_REMAINDER, 0,  1'b1, 1'b1);
      // divide, decimal128
      {2'b01, 4'd0}:  row = make_row(A_SEED,           B_COEFFICIENT,  6,  ADD_NONE,       CAPTURE_SEED,      6,  1'b0, 1'b0);
      {2'b01, 4'd1}:  row = make_row(A_DIVISOR,        B_SEED_PRODUCT, 6,  ADD_NONE,       CAPTURE_NONE,      0,  1'b0, 1'b0);
      {2'b01, 4'd2}:  row = make_row(A_COMPLEMENT,     B_RECIPROCAL,   6,  ADD_NONE,       CAPTURE_PRODUCT,   8,  1'b0, 1'b0);
      {2'b01, 4'd3}:  row = make_row(A_DIVISOR,        B_PRODUCT,      8,  ADD_NONE,       CAPTURE_NONE,      0,  1'b0, 1'b0);
      {2'b01, 4'd4}:  row = make_row(A_COMPLEMENT,     B_RECIPROCAL,   8,  ADD_NONE,       CAPTURE_PRODUCT,   14, 1'b0, 1'b0);
      {2'b01, 4'd5}:  row = make_row(A_DIVISOR,        B_PRODUCT,      14, ADD_NONE,       CAPTURE_NONE,      0,  1'b0, 1'b0);
      {2'b01, 4'd6}:  row = make_row(A_COMPLEMENT,     B_RECIPROCAL,   14, ADD_NONE,       CAPTURE_PRODUCT,   26, 1'b0, 1'b0);
      {2'b01, 4'd7}:  row = make_row(A_DIVISOR,        B_PRODUCT,      26, ADD_NONE,       CAPTURE_NONE,      0,  1'b0, 1'b0);
      {2'b01, 4'd8}:  row = make_row(A_RECIPROCAL_TOP, B_ERROR,        14, ADD_RECIPROCAL, CAPTURE_NONE,      0,  1'b0, 1'b0);
      {2'b01, 4'd9}:  row = make_row(A_NUMERATOR,      B_PRODUCT,      38, ADD_NONE,       CAPTURE_QUOTIENT,  0,  1'b0, 1'b0);
      {2'b01, 4'd10}: row = make_row(A_DIVISOR,        B_ADJUSTED,     36, ADD_REMAINDER,  CAPTURE_REMAINDER, 0,  1'b1, 1'b1);
      // square root, decimal64
      {2'b10, 4'd0}:  row = make_row(A_SEED,           B_COEFFICIENT,  6,  ADD_NONE,       CAPTURE_SEED,      6,  1'b0, 1'b0);
      {2'b10, 4'd1}:  row = make_row(A_RECIPROCAL,     B_RECIPROCAL,   6,  ADD_NONE,       CAPTURE_NONE,      0,  1'b1, 1'b0);
      {2'b10, 4'd2}:  row = make_row(A_NUMERATOR_UP,   B_SQUARE,       12, ADD_NUMERATOR,  CAPTURE_NONE,      0,  1'b0, 1'b0);
      {2'b10, 4'd3}:  row = make_row(A_COMPLEMENT,     B_RECIPROCAL,   6,  ADD_NONE,       CAPTURE_HALF,      8,  1'b0, 1'b0);
      {2'b10, 4'd4}:  row = make_row(A_RECIPROCAL,     B_RECIPROCAL,   8,  ADD_NONE,       CAPTURE_NONE,      0,  1'b1, 1'b0);
      {2'b10, 4'd5}:  row = make_row(A_NUMERATOR_UP,   B_SQUARE,       16, ADD_NUMERATOR,  CAPTURE_NONE,      0,  1'b0, 1'b0);
      {2'b10, 4'd6}:  row = make_row(A_COMPLEMENT,     B_RECIPROCAL,   8,  ADD_NONE,       CAPTURE_HALF,      14, 1'b0, 1'b0);
      {2'b10, 4'd7}:  row = make_row(A_RECIPROCAL,     B_RECIPROCAL,   14, ADD_NONE,       CAPTURE_NONE,      0,  1'b1, 1'b0);
      {2'b10, 4'd8}:  row = make_row(A_NUMERATOR_UP,   B_SQUARE,       28, ADD_NUMERATOR,  CAPTURE_NONE,      0,  1'b0, 1'b0);
      {2'b10, 4'd9}:  row = make_row(A_COMPLEMENT,     B_RECIPROCAL,   14, ADD_NONE,       CAPTURE_HALF,      26, 1'b0, 1'b0);
      {2'b10, 4'd10}: row = make_row(A_NUMERATOR,      B_RECIPROCAL,   26, ADD_NONE,       CAPTURE_QUOTIENT,  0,  1'b1, 1'b0);
      {2'b10, 4'd11}: row = make_row(A_ADJUSTED,       B_ADJUSTED,     18, ADD_REMAINDER,  CAPTURE_REMAINDER, 0,  1'b1, 1'b1);
      // square root, decimal128
      {2'b11, 4'd0}:  row = make_row(A_SEED,           B_COEFFICIENT,  6,  ADD_NONE,       CAPTURE_SEED,      6,  1'b0, 1'b0);
      {2'b11, 4'd1}:  row = make_row(A_RECIPROCAL,     B_RECIPROCAL,   6,  ADD_NONE,       CAPTURE_NONE,      0,  1'b1, 1'b0);
      {2'b11, 4'd2}:  row = make_row(A_NUMERATOR_UP,   B_SQUARE,       12, ADD_NUMERATOR,  CAPTURE_NONE,      0,  1'b0, 1'b0);
      {2'b11, 4'd3}:  row = make_row(A_COMPLEMENT,     B_RECIPROCAL,   6,  ADD_NONE,       CAPTURE_HALF,      8,  1'b0, 1'b0);
      {2'b11, 4'd4}:  row = make_row(A_RECIPROCAL,     B_RECIPROCAL,   8,  ADD_NONE,       CAPTURE_NONE,      0,  1'b1, 1'b0);
      {2'b11, 4'd5}:  row = make_row(A_NUMERATOR_UP,   B_SQUARE,       16, ADD_NUMERATOR,  CAPTURE_NONE,      0,  1'b0, 1'b0);
      {2'b11, 4'd6}:  row = make_row(A_COMPLEMENT,     B_RECIPROCAL,   8,  ADD_NONE,       CAPTURE_HALF,      14, 1'b0, 1'b0);
      {2'b11, 4'd7}:  row = make_row(A_RECIPROCAL,     B_RECIPROCAL,   14, ADD_NONE,       CAPTURE_NONE,      0,  1'b1, 1'b0);
      {2'b11, 4'd8}:  row = make_row(A_NUMERATOR_UP,   B_SQUARE,       28, ADD_NUMERATOR,  CAPTURE_NONE,      0,  1'b0, 1'b0);
      {2'b11, 4'd9}:  row = make_row(A_COMPLEMENT,     B_RECIPROCAL,   14, ADD_NONE,       CAPTURE_HALF,      26, 1'b0, 1'b0);
      {2'b11, 4'd10}: row = make_row(A_RECIPROCAL,     B_RECIPROCAL,   26, ADD_NONE,       CAPTURE_NONE,      0,  1'b1, 1'b0);
      {2'b11, 4'd11}: row = make_row(A_NUMERATOR_UP,   B_SQUARE,       38, ADD_NUMERATOR,  CAPTURE_NONE,      0,  1'b0, 1'b0);
      {2'b11, 4'd12}: row = make_row(A_COMPLEMENT,     B_RECIPROCAL,   26, ADD_NONE,       CAPTURE_HALF,      38, 1'b0, 1'b0);
      {2'b11, 4'd13}: row = make_row(A_NUMERATOR,      B_RECIPROCAL,   38, ADD_NONE,       CAPTURE_QUOTIENT,  0,  1'b1, 1'b0);
      {2'b11, 4'd14}: row = make_row(A_ADJUSTED,       B_ADJUSTED,     36, ADD_REMAINDER,  CAPTURE_REMAINDER, 0,  1'b1, 1'b1);
      default:        row = make_row(A_SEED,           B_COEFFICIENT,  6,  ADD_NONE,       CAPTURE_SEED,      6,  1'b0, 1'b0);
    endcase
    return row;
  endfunction

  // ==========================================================================
  // Digit operations
  // ==========================================================================

  function automatic logic [3:0] nine_minus(logic [3:0] digit);
    return {!(digit[3] | digit[2] | digit[1]), digit[2] ^ digit[1], digit[1], !digit[0]};
  endfunction

  function automatic logic [4*35-1:0] nines_35(logic [4*35-1:0] value);
    logic [4*35-1:0] result;
    for (int digit = 0; digit < 35; digit++) begin
      result[4*digit +: 4] = nine_minus(value[4*digit +: 4]);
    end
    return result;
  endfunction

  function automatic logic [4*14-1:0] nines_14(logic [4*14-1:0] value);
    logic [4*14-1:0] result;
    for (int digit = 0; digit < 14; digit++) begin
      result[4*digit +: 4] = nine_minus(value[4*digit +: 4]);
    end
    return result;
  endfunction

  // Digit i of P / 2 is 5 * (P[i+1] mod 2) + floor(P[i] / 2), with no carry.
  function automatic logic [4*38-1:0] halved_38(logic [4*39-1:0] value);
    logic [4*38-1:0] result;
    for (int digit = 0; digit < 38; digit++) begin
      result[4*digit +: 4] = 4'(value[4*digit+1 +: 3]) + (value[4*digit+4] ? 4'd5 : 4'd0);
    end
    return result;
  endfunction

  function automatic logic [4*37-1:0] tens_complement_37(logic [4*37-1:0] value);
    logic [4*37-1:0] result;
    logic            lower_zero;
    for (int digit = 0; digit < 37; digit++) begin
      lower_zero = ((value & ((148'd1 << (4 * digit)) - 148'd1)) == 148'd0);
      if (!lower_zero) begin
        result[4*digit +: 4] = nine_minus(value[4*digit +: 4]);
      end else if (value[4*digit +: 4] == 4'd0) begin
        result[4*digit +: 4] = 4'd0;
      end else begin
        result[4*digit +: 4] = 4'd10 - value[4*digit +: 4];
      end
    end
    return result;
  endfunction

  function automatic logic [4*38-1:0] digit_mask(logic [37:0] mask);
    logic [4*38-1:0] result;
    for (int digit = 0; digit < 38; digit++) begin
      result[4*digit +: 4] = {4{mask[digit]}};
    end
    return result;
  endfunction

  // ==========================================================================
  // Control
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    UNPACK,
    SEED,
    RUN,
    GAP,
    ROUND,
    PACK,
    FINISH
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [3:0] next_index;
  step_row_t  running_row;
  step_row_t  next_row;
  step_row_t  following_row;
  logic       root;
  logic       wide;
  logic       seed_pending;
  logic       gap_pending;
  logic       chain;
  logic       last_running;
  logic       quotient_running;
  logic       reciprocal_running;
  logic       seed_read_seen;
  logic       stop;

  assign root = opcode;
  assign wide = format;
  assign busy = (state != IDLE);
  assign idle_next = (state_next == IDLE);

  // Kill
  // A kill sampled at the transfer edge finds the unit idle and is ignored.
  assign stop = kill && busy && (state != FINISH);

  // Multiplier handshake
  // The start and the unit strobes are one gate behind registers, because
  // start fans out over the whole first stage of the array. A kill needs no
  // term here, because it resets the array in the same cycle and the reset
  // overrides start.
  assign mul_start = (mul_done && chain) || gap_pending || (seed_valid && seed_pending);
  assign mul_flush = stop || (seed_valid && seed_pending && parity_error);
  assign form_start = mul_done && quotient_running;
  assign round_start = mul_done && last_running;

  always_comb begin
    state_next = state;
    seed_read = 1'b0;
    pack_start = 1'b0;
    result_load = 1'b0;
    parity_error_event = 1'b0;

    unique case (state)
      IDLE: begin
        if (accept) begin
          state_next = UNPACK;
        end
      end

      UNPACK: begin
        if (unpack_valid && special) begin
          pack_start = 1'b1;
          state_next = PACK;
        end else if (unpack_valid) begin
          seed_read = 1'b1;
          state_next = SEED;
        end
      end

      SEED: begin
        if (seed_valid && parity_error) begin
          parity_error_event = 1'b1;
          pack_start = 1'b1;
          state_next = PACK;
        end else if (seed_valid) begin
          state_next = RUN;
        end
      end

      RUN: begin
        if (mul_done && last_running) begin
          state_next = ROUND;
        end else if (mul_done && !chain) begin
          state_next = GAP;
        end
      end

      GAP: begin
        state_next = RUN;
      end

      ROUND: begin
        if (rounded_valid) begin
          pack_start = 1'b1;
          state_next = PACK;
        end
      end

      PACK: begin
        if (pack_valid) begin
          result_load = 1'b1;
          state_next = FINISH;
        end
      end

      FINISH: begin
        state_next = IDLE;
      end

      default: begin
        state_next = IDLE;
      end
    endcase

    if (stop) begin
      state_next = IDLE;
      seed_read = 1'b0;
      pack_start = 1'b0;
      result_load = 1'b0;
      parity_error_event = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      seed_pending <= 1'b0;
      gap_pending <= 1'b0;
    end else begin
      state <= state_next;
      seed_pending <= (state_next == SEED);
      gap_pending <= (state_next == GAP);
    end
  end

  // Step rows
  // Rows are decoded from the step index one multiply ahead, so that the
  // operand selects come straight from registers in the start cycle.
  assign following_row = step_row(root, wide, next_index);

  always_ff @(posedge clk) begin
    if (seed_read) begin
      next_index <= 4'd1;
      next_row <= step_row(root, wide, 4'd0);
    end else if (mul_start) begin
      next_index <= next_index + 4'd1;
      running_row <= next_row;
      next_row <= following_row;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || stop || accept) begin
      chain <= 1'b0;
      last_running <= 1'b0;
      quotient_running <= 1'b0;
      reciprocal_running <= 1'b0;
    end else if (mul_start) begin
      chain <= !next_row.last && !following_row.wait_cycle;
      last_running <= next_row.last;
      quotient_running <= (next_row.capture == CAPTURE_QUOTIENT);
      reciprocal_running <= (next_row.capture inside {CAPTURE_SEED, CAPTURE_PRODUCT, CAPTURE_HALF});
    end
  end

  always_ff @(posedge clk) begin
    if (rst || accept) begin
      seed_read_seen <= 1'b0;
    end else if (seed_read) begin
      seed_read_seen <= 1'b1;
    end
  end

  assign table_error = seed_read_seen && parity_error;
  assign passes = next_row.passes;

  // ==========================================================================
  // Operand registers
  // ==========================================================================

  logic            numerator_load;
  logic            complement_load;
  logic            reciprocal_load;
  logic            numerator_clk;
  logic            complement_clk;
  logic            reciprocal_clk;
  logic [4*35-1:0] numerator;
  logic [4*37-1:0] complement;
  logic [4*38-1:0] reciprocal;
  logic [4*38-1:0] reciprocal_next;

  assign numerator_load = context_valid && (state == SEED);
  assign reciprocal_load = mul_done && reciprocal_running;

  // 10^37 - N is formed the cycle after N
  always_ff @(posedge clk) begin
    if (rst) begin
      complement_load <= 1'b0;
    end else begin
      complement_load <= numerator_load;
    end
  end

  dfdiv_clock_gate u_numerator_gate (
    .clk         (clk),
    .enable      (numerator_load | rst),
    .test_enable (scan_en),
    .gated_clk   (numerator_clk)
  );

  dfdiv_clock_gate u_complement_gate (
    .clk         (clk),
    .enable      (complement_load | rst),
    .test_enable (scan_en),
    .gated_clk   (complement_clk)
  );

  dfdiv_clock_gate u_reciprocal_gate (
    .clk         (clk),
    .enable      (reciprocal_load | rst),
    .test_enable (scan_en),
    .gated_clk   (reciprocal_clk)
  );

  // N: Y' for divide, x_eff for square root
  always_ff @(posedge numerator_clk) begin
    numerator <= root ? x_eff : fy;
  end

  // 10^37 - N, the addend of the remainder check
  always_ff @(posedge complement_clk) begin
    complement <= tens_complement_37({8'd0, numerator});
  end

  // R
  always_comb begin
    unique case (running_row.capture)
      CAPTURE_SEED:    reciprocal_next = product[4*72-1:4*34];
      CAPTURE_HALF:    reciprocal_next = halved_38(product[4*74-1:4*35]);
      default:         reciprocal_next = product[4*73-1:4*35];
    endcase
  end

  always_ff @(posedge reciprocal_clk) begin
    reciprocal <= reciprocal_next & digit_mask(running_row.keep_mask);
  end

  // ==========================================================================
  // Multiplier operands
  // ==========================================================================

  logic [3:0]      complement_integer;
  logic [4*38-1:0] multiplier_raw;

  // V = 2 - X R for divide, 3 - x R^2 for square root, by nine's complement
  assign complement_integer = (root && !product[4*72]) ? 4'd2 : 4'd1;

  // Operand selects
  // The selects are one-hot registers, so that each source is gated by a
  // register output in the start cycle and never by a decoder.
  always_comb begin
    multiplicand = '0;
    multiplicand |= {4*36{next_row.a_hot[A_SEED]}} & {x_mod, 108'd0};
    multiplicand |= {4*36{next_row.a_hot[A_DIVISOR]}} & {4'd0, fx, 4'd0};
    multiplicand |= {4*36{next_row.a_hot[A_COMPLEMENT]}} & {complement_integer, nines_35(product[4*72-1:4*37])};
    multiplicand |= {4*36{next_row.a_hot[A_NUMERATOR]}} & {4'd0, numerator};
    multiplicand |= {4*36{next_row.a_hot[A_NUMERATOR_UP]}} & {numerator, 4'd0};
    multiplicand |= {4*36{next_row.a_hot[A_RECIPROCAL]}} & reciprocal[4*38-1:8];
    multiplicand |= {4*36{next_row.a_hot[A_RECIPROCAL_TOP]}} & {96'd0, reciprocal[4*38-1:4*26]};
    multiplicand |= {4*36{next_row.a_hot[A_ADJUSTED]}} & quotient_trial;
  end

  always_comb begin
    multiplier_raw = '0;
    multiplier_raw |= {4*38{next_row.b_hot[B_COEFFICIENT]}} & {c0, 128'd0};
    multiplier_raw |= {4*38{next_row.b_hot[B_RECIPROCAL]}} & reciprocal;
    multiplier_raw |= {4*38{next_row.b_hot[B_SEED_PRODUCT]}} & product[4*72-1:4*34];
    multiplier_raw |= {4*38{next_row.b_hot[B_PRODUCT]}} & product[4*73-1:4*35];
    multiplier_raw |= {4*38{next_row.b_hot[B_ERROR]}} & {nines_14(product[4*49-1:4*35]), 96'd0};
    multiplier_raw |= {4*38{next_row.b_hot[B_SQUARE]}} & product[4*74-1:4*36];
    multiplier_raw |= {4*38{next_row.b_hot[B_ADJUSTED]}} & {quotient_trial, 8'd0};
  end

  assign multiplier = multiplier_raw & digit_mask(next_row.b_mask);

  always_comb begin
    addend = '0;
    addend |= {4*74{next_row.addend_hot[ADD_RECIPROCAL]}} & {4'd0, reciprocal[4*38-1:4*12], 188'd0};
    addend |= {4*74{next_row.addend_hot[ADD_NUMERATOR]}} & {152'd0, numerator, 4'd0};
    addend |= {4*74{next_row.addend_hot[ADD_REMAINDER]}} & {complement, 148'd0};
  end

endmodule
