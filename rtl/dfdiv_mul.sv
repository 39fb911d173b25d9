// ============================================================================
// dfdiv_mul.sv
// Decimal multiplier array with exact addend
// ============================================================================

module dfdiv_mul #(
  parameter int DIGITS_PER_PASS = 12
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            start,
  input  logic [4*36-1:0] multiplicand,
  input  logic [4*38-1:0] multiplier,
  input  logic [4*74-1:0] addend,
  input  logic [2:0]      passes,
  output logic            done,
  output logic [4*74-1:0] product,
  output logic            carry
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int MUL_EXTRA_STAGES = 0;

  localparam int MULTIPLICAND_DIGITS = 36;
  localparam int MULTIPLIER_DIGITS   = 38;
  localparam int ADDEND_DIGITS       = 74;
  localparam int MULTIPLE_DIGITS     = 37;
  localparam int PARTIAL_DIGITS      = 38;
  localparam int ACC_DIGITS          = 76;
  localparam int RESULT_DIGITS       = 75;

  localparam int GROUPS         = (MULTIPLIER_DIGITS + DIGITS_PER_PASS - 1) / DIGITS_PER_PASS;
  localparam int PASSES_MAX     = GROUPS < 7 ? GROUPS : 7;
  localparam int PADDED_DIGITS  = DIGITS_PER_PASS * GROUPS;
  localparam int ALIGNED_DIGITS = DIGITS_PER_PASS * PASSES_MAX;
  localparam int QUEUE_DIGITS   = DIGITS_PER_PASS * (PASSES_MAX - 1);

  // Tree digit 0 sits at accumulator digit TREE_BASE in every pass
  localparam int TREE_BASE   = MULTIPLIER_DIGITS - DIGITS_PER_PASS;
  localparam int TREE_DIGITS = ACC_DIGITS - TREE_BASE;
  localparam int TREE_INPUTS = 2 * DIGITS_PER_PASS + 1;
  localparam int ADDEND_ROW  = 2 * DIGITS_PER_PASS;

  localparam int SELECT_COPIES = 4;

  if (DIGITS_PER_PASS < 4 || DIGITS_PER_PASS > 16) begin : g_bad_width
    $error("DIGITS_PER_PASS must lie in 4..16");
  end

  typedef logic [4*ACC_DIGITS-1:0]  wide_vector_t;
  typedef logic [4*TREE_DIGITS-1:0] tree_vector_t;

  typedef struct packed {
    logic times10;
    logic times5;
    logic minus2;
    logic minus1;
    logic plus2;
    logic plus1;
  } digit_select_t;

  // ==========================================================================
  // Digit codes
  // ==========================================================================

  // BCD-4221 carries the whole datapath: the nine's complement is a bit
  // inversion, and a 3:2 compressor is four full adders plus a doubling.

  function automatic logic [3:0] code_4221(logic [3:0] value);
    return {value[3] | value[2], value[3] | value[1], value[3], value[0]};
  endfunction

  function automatic logic [3:0] value_4221(logic [3:0] code);
    return 4'(4 * code[3] + 2 * code[2] + 2 * code[1] + code[0]);
  endfunction

  function automatic logic [3:0] code_5211(logic [3:0] value);
    case (value)
      4'd0:    return 4'b0000;
      4'd1:    return 4'b0001;
      4'd2:    return 4'b0100;
      4'd3:    return 4'b0101;
      4'd4:    return 4'b0111;
      4'd5:    return 4'b1000;
      4'd6:    return 4'b1001;
      4'd7:    return 4'b1100;
      4'd8:    return 4'b1101;
      default: return 4'b1111;
    endcase
  endfunction

  function automatic digit_select_t recode_digit(logic [3:0] digit);
    digit_select_t choice;
    choice = '0;
    case (digit)
      4'd1: choice.plus1 = 1'b1;
      4'd2: choice.plus2 = 1'b1;
      4'd3: {choice.times5, choice.minus2} = 2'b11;
      4'd4: {choice.times5, choice.minus1} = 2'b11;
      4'd5: choice.times5 = 1'b1;
      4'd6: {choice.times5, choice.plus1} = 2'b11;
      4'd7: {choice.times5, choice.plus2} = 2'b11;
      4'd8: {choice.times10, choice.minus2} = 2'b11;
      4'd9: {choice.times10, choice.minus1} = 2'b11;
      default: choice = '0;
    endcase
    return choice;
  endfunction

  // ==========================================================================
  // Decimal 3:2 compressor
  // ==========================================================================

  function automatic wide_vector_t save_sum(wide_vector_t a, wide_vector_t b, wide_vector_t c);
    return a ^ b ^ c;
  endfunction

  // The doubled carry is the 5211 recoding shifted one bit left, so the
  // weight-5 bit of each digit lands as a one in the digit above.
  function automatic wide_vector_t save_carry(wide_vector_t a, wide_vector_t b, wide_vector_t c);
    wide_vector_t majority;
    wide_vector_t recoded;
    majority = (a & b) | (a & c) | (b & c);
    for (int digit = 0; digit < ACC_DIGITS; digit++) begin
      recoded[4*digit +: 4] = code_5211(value_4221(majority[4*digit +: 4]));
    end
    return recoded << 1;
  endfunction

  // ==========================================================================
  // Tree shape
  // ==========================================================================

  function automatic int tree_count(int level);
    int count;
    count = TREE_INPUTS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_depth();
    int level;
    level = 0;
    while (tree_count(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  // Live bit range of a tree row, so that stage registers hold no constant
  // bits. A carry row is live only where two inputs overlap, and its doubling
  // moves it up by one bit.
  function automatic int row_limit(int level, int row, bit upper);
    int low [64];
    int high [64];
    int next_low [64];
    int next_high [64];
    int count;
    int smallest;
    int middle;
    int largest;
    for (int index = 0; index < TREE_INPUTS; index++) begin
      low[index] = 4 * (index / 2);
      if (index == ADDEND_ROW) begin
        low[index] = 0;
        high[index] = 4 * (ADDEND_DIGITS - TREE_BASE) - 1;
      end else if (index % 2 == 0) begin
        high[index] = 4 * (index / 2 + PARTIAL_DIGITS) - 1;
      end else begin
        high[index] = 4 * (index / 2 + MULTIPLE_DIGITS) - 1;
      end
    end
    count = TREE_INPUTS;
    for (int step = 0; step < level; step++) begin
      for (int group = 0; group < count / 3; group++) begin
        smallest = low[3*group];
        largest = low[3*group];
        for (int member = 1; member < 3; member++) begin
          smallest = low[3*group+member] < smallest ? low[3*group+member] : smallest;
          largest = low[3*group+member] > largest ? low[3*group+member] : largest;
        end
        middle = low[3*group] + low[3*group+1] + low[3*group+2] - smallest - largest;
        next_low[2*group] = smallest;
        next_low[2*group+1] = 4 * (middle / 4) + 1;
        smallest = high[3*group];
        largest = high[3*group];
        for (int member = 1; member < 3; member++) begin
          smallest = high[3*group+member] < smallest ? high[3*group+member] : smallest;
          largest = high[3*group+member] > largest ? high[3*group+member] : largest;
        end
        middle = high[3*group] + high[3*group+1] + high[3*group+2] - smallest - largest;
        next_high[2*group] = largest;
        next_high[2*group+1] = 4 * (middle / 4) + 4 < 4 * TREE_DIGITS ? 4 * (middle / 4) + 4 : 4 * TREE_DIGITS - 1;
      end
      for (int rest = 0; rest < count % 3; rest++) begin
        next_low[2*(count/3)+rest] = low[3*(count/3)+rest];
        next_high[2*(count/3)+rest] = high[3*(count/3)+rest];
      end
      count = 2 * (count / 3) + count % 3;
      low = next_low;
      high = next_high;
    end
    return upper ? high[row] : low[row];
  endfunction

  localparam int TREE_LEVELS = tree_depth();
  localparam int M1_LEVELS   = TREE_LEVELS / 2;

  // ==========================================================================
  // Control
  // ==========================================================================

  logic [2:0] passes_left;
  logic       m0_active;
  logic       m0_last;
  logic       m1_valid;
  logic       m2_valid;
  logic       m3_valid;
  logic       cpa_valid;
  logic       m1_first;
  logic       m1_last;
  logic       m2_first;
  logic       m2_last;
  logic       acc_preset;
  logic       m3_last;
  logic       busy;

  assign m0_active = start | (passes_left != 3'd0);
  assign m0_last = start ? (passes == 3'd1) : (passes_left == 3'd1);
  assign acc_preset = m2_valid & m2_first;
  assign busy = (passes_left != 3'd0) | m1_valid | m2_valid | m3_valid | cpa_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      passes_left <= 3'd0;
    end else if (start) begin
      passes_left <= passes - 3'd1;
    end else if (passes_left != 3'd0) begin
      passes_left <= passes_left - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      m3_valid <= 1'b0;
      cpa_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      m1_valid <= m0_active;
      m2_valid <= m1_valid;
      m3_valid <= m2_valid;
      cpa_valid <= m3_valid & m3_last;
      done <= cpa_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(start && busy));
      assert (!start || (passes != 3'd0 && int'(passes) <= PASSES_MAX));
    end
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic operand_clk;
  logic m0_clk;
  logic m1_clk;
  logic m2_clk;
  logic m3_clk;
  logic cpa_clk;

  dfdiv_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (start | rst),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  dfdiv_clock_gate u_gate_m0 (
    .clk         (clk),
    .enable      (m0_active | rst),
    .test_enable (scan_en),
    .gated_clk   (m0_clk)
  );

  dfdiv_clock_gate u_gate_m1 (
    .clk         (clk),
    .enable      (m1_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (m1_clk)
  );

  dfdiv_clock_gate u_gate_m2 (
    .clk         (clk),
    .enable      (m2_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (m2_clk)
  );

  dfdiv_clock_gate u_gate_m3 (
    .clk         (clk),
    .enable      (m3_valid | acc_preset | rst),
    .test_enable (scan_en),
    .gated_clk   (m3_clk)
  );

  dfdiv_clock_gate u_gate_cpa (
    .clk         (clk),
    .enable      (cpa_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (cpa_clk)
  );

  // ==========================================================================
  // M0: multiples and operand registers
  // ==========================================================================

  logic [4*MULTIPLICAND_DIGITS-1:0] single_next;
  logic [4*MULTIPLICAND_DIGITS-1:0] halves_5211;
  logic [4*MULTIPLICAND_DIGITS:0]   double_next;
  logic [4*MULTIPLICAND_DIGITS-1:4] five_next;
  logic [4*ADDEND_DIGITS-1:0]       addend_next;

  always_comb begin
    for (int digit = 0; digit < MULTIPLICAND_DIGITS; digit++) begin
      single_next[4*digit +: 4] = code_4221(multiplicand[4*digit +: 4]);
      halves_5211[4*digit +: 4] = code_5211(multiplicand[4*digit +: 4]);
    end
    double_next = {halves_5211, 1'b0};
  end

  // Digit i of 5X is 5 * (x[i] mod 2) + floor(x[i-1] / 2), with no carry.
  always_comb begin
    for (int digit = 1; digit < MULTIPLICAND_DIGITS; digit++) begin
      five_next[4*digit +: 4] = code_4221(4'(5 * multiplicand[4*digit]) + 4'(multiplicand[4*digit-1 -: 3]));
    end
  end

  always_comb begin
    for (int digit = 0; digit < ADDEND_DIGITS; digit++) begin
      addend_next[4*digit +: 4] = code_4221(addend[4*digit +: 4]);
    end
  end

  logic [4*MULTIPLICAND_DIGITS-1:0] single_held;
  logic [4*MULTIPLICAND_DIGITS:1]   double_held;
  logic [4*MULTIPLICAND_DIGITS-1:4] five_held;
  logic [2:0]                       five_top_held;
  logic [4*ADDEND_DIGITS-1:0]       addend_held;

  always_ff @(posedge operand_clk) begin
    single_held <= single_next;
    double_held <= double_next[4*MULTIPLICAND_DIGITS:1];
    five_held <= five_next;
    five_top_held <= multiplicand[4*MULTIPLICAND_DIGITS-1 -: 3];
    addend_held <= addend_next;
  end

  logic [4*MULTIPLE_DIGITS-1:0] single_multiple;
  logic [4*MULTIPLE_DIGITS-1:0] double_multiple;
  logic [4*MULTIPLE_DIGITS-1:0] five_multiple;

  assign single_multiple = {4'd0, single_held};
  assign double_multiple = {3'd0, double_held, 1'b0};
  assign five_multiple = {five_top_held[2:1], 1'b0, five_top_held[0], five_held, 4'd0};

  // Least significant pass first, so that the last pass always lands in the
  // final frame whatever the pass count.
  logic [4*PADDED_DIGITS-1:0]  padded_multiplier;
  logic [4*ALIGNED_DIGITS-1:0] aligned_multiplier;
  logic [4*QUEUE_DIGITS-1:0]   multiplier_queue;

  assign padded_multiplier = {multiplier, {4*(PADDED_DIGITS-MULTIPLIER_DIGITS){1'b0}}};

  always_comb begin
    aligned_multiplier = '0;
    for (int count = 1; count <= PASSES_MAX; count++) begin
      if (int'(passes) == count) begin
        aligned_multiplier = (4*ALIGNED_DIGITS)'(padded_multiplier >> (4 * DIGITS_PER_PASS * (GROUPS - count)));
      end
    end
  end

  always_ff @(posedge m0_clk) begin
    if (start) begin
      multiplier_queue <= (4*QUEUE_DIGITS)'(aligned_multiplier >> (4 * DIGITS_PER_PASS));
    end else begin
      multiplier_queue <= multiplier_queue >> (4 * DIGITS_PER_PASS);
    end
  end

  // Each select drives a whole partial product, so it is held in several
  // copies, one for each slice of multiple digits.
  digit_select_t select_copy [SELECT_COPIES][DIGITS_PER_PASS];

  always_ff @(posedge m0_clk) begin
    for (int copy = 0; copy < SELECT_COPIES; copy++) begin
      for (int position = 0; position < DIGITS_PER_PASS; position++) begin
        if (start) begin
          select_copy[copy][position] <= recode_digit(aligned_multiplier[4*position +: 4]);
        end else begin
          select_copy[copy][position] <= recode_digit(multiplier_queue[4*position +: 4]);
        end
      end
    end
    m1_first <= start;
    m1_last <= m0_last;
  end

  // ==========================================================================
  // M1: partial products
  // ==========================================================================

  // A lower row holds y * X + 9 * 10^37 for its select y in -2..2, so no row
  // is negative. The nines of all rows and the accumulator preset add up to
  // exactly 10^75, which falls outside the 75-digit result.
  tree_vector_t tree_in  [TREE_LEVELS+1][TREE_INPUTS];
  tree_vector_t tree_out [TREE_LEVELS+1][TREE_INPUTS];

  for (genvar position = 0; position < DIGITS_PER_PASS; position++) begin : g_partial
    logic [4*PARTIAL_DIGITS-1:0]  lower;
    logic [4*MULTIPLE_DIGITS-1:0] upper;

    for (genvar digit = 0; digit < PARTIAL_DIGITS; digit++) begin : g_digit
      localparam int COPY = digit * SELECT_COPIES / PARTIAL_DIGITS;
      digit_select_t choice;
      assign choice = select_copy[COPY][position];

      if (digit < MULTIPLE_DIGITS) begin : g_lower
        assign lower[4*digit +: 4] = ({4{choice.plus1}} & single_multiple[4*digit +: 4])
                                   | ({4{choice.plus2}} & double_multiple[4*digit +: 4])
                                   | ({4{choice.minus1}} & ~single_multiple[4*digit +: 4])
                                   | ({4{choice.minus2}} & ~double_multiple[4*digit +: 4]);
      end else begin : g_lower_top
        assign lower[4*digit +: 4] = {3'b111, ~(choice.minus1 | choice.minus2)};
      end

      // The ten's complement one of the lower row joins digit 0 of the
      // upper row, which is 0 or 5.
      if (digit == 0) begin : g_upper_low
        logic odd_five;
        logic negative;
        assign odd_five = choice.times5 & single_multiple[0];
        assign negative = choice.minus1 | choice.minus2;
        assign upper[3:0] = {odd_five, odd_five & negative, 1'b0, odd_five ^ negative};
      end else if (digit < MULTIPLE_DIGITS) begin : g_upper
        assign upper[4*digit +: 4] = ({4{choice.times5}} & five_multiple[4*digit +: 4])
                                   | ({4{choice.times10}} & single_multiple[4*(digit-1) +: 4]);
      end
    end

    assign tree_in[0][2*position] = tree_vector_t'(lower) << (4 * position);
    assign tree_in[0][2*position+1] = tree_vector_t'(upper) << (4 * position);
  end

  // The addend joins the tree only in the last pass.
  logic [4*ADDEND_DIGITS-1:4*TREE_BASE] addend_high;

  assign addend_high = addend_held[4*ADDEND_DIGITS-1:4*TREE_BASE] & {4*(ADDEND_DIGITS-TREE_BASE){m1_last}};
  assign tree_in[0][ADDEND_ROW] = tree_vector_t'(addend_high);

  // ==========================================================================
  // M1 and M2: carry-save tree
  // ==========================================================================

  for (genvar level = 0; level < TREE_LEVELS; level++) begin : g_level
    localparam int COUNT = tree_count(level);

    for (genvar group = 0; group < COUNT / 3; group++) begin : g_compress
      assign tree_out[level+1][2*group] = tree_vector_t'(save_sum(wide_vector_t'(tree_in[level][3*group]),
                                                                  wide_vector_t'(tree_in[level][3*group+1]),
                                                                  wide_vector_t'(tree_in[level][3*group+2])));
      assign tree_out[level+1][2*group+1] = tree_vector_t'(save_carry(wide_vector_t'(tree_in[level][3*group]),
                                                                      wide_vector_t'(tree_in[level][3*group+1]),
                                                                      wide_vector_t'(tree_in[level][3*group+2])));
    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_pass
      assign tree_out[level+1][2*(COUNT/3)+rest] = tree_in[level][3*(COUNT/3)+rest];
    end
  end

  // Stage boundary after M1_LEVELS levels
  for (genvar level = 1; level < TREE_LEVELS; level++) begin : g_link
    localparam int COUNT = tree_count(level);

    for (genvar row = 0; row < COUNT; row++) begin : g_row
      if (level == M1_LEVELS) begin : g_stage
        localparam int LOW = row_limit(level, row, 1'b0);
        localparam int HIGH = row_limit(level, row, 1'b1);
        logic [HIGH:LOW] stored;

        always_ff @(posedge m1_clk) begin
          stored <= tree_out[level][row][HIGH:LOW];
        end

        assign tree_in[level][row] = tree_vector_t'(stored) << LOW;
      end else begin : g_wire
        assign tree_in[level][row] = tree_out[level][row];
      end
    end
  end

  always_ff @(posedge m1_clk) begin
    m2_first <= m1_first;
    m2_last <= m1_last;
  end

  // ==========================================================================
  // M3: accumulator
  // ==========================================================================

  localparam int SUM_LOW    = row_limit(TREE_LEVELS, 0, 1'b0);
  localparam int SUM_HIGH   = row_limit(TREE_LEVELS, 0, 1'b1);
  localparam int CARRY_LOW  = row_limit(TREE_LEVELS, 1, 1'b0);
  localparam int CARRY_HIGH = row_limit(TREE_LEVELS, 1, 1'b1);

  logic [SUM_HIGH:SUM_LOW]     tree_sum;
  logic [CARRY_HIGH:CARRY_LOW] tree_carry;

  always_ff @(posedge m2_clk) begin
    tree_sum <= tree_out[TREE_LEVELS][0][SUM_HIGH:SUM_LOW];
    tree_carry <= tree_out[TREE_LEVELS][1][CARRY_HIGH:CARRY_LOW];
    m3_last <= m2_last;
  end

  // The accumulator is preset while the first pass is in M2, which keeps the
  // choice out of the loop. Its one at digit 75 reaches digit 75 - DPP in the
  // first pass and turns the rows' nines into 10^75.
  localparam wide_vector_t PRESET = wide_vector_t'(1) << (4 * (ACC_DIGITS - 1));

  logic [4*ACC_DIGITS-1:0] acc_sum;
  logic [4*ACC_DIGITS-1:1] acc_carry;
  logic [4*ACC_DIGITS-1:0] acc_carry_full;
  logic [4*TREE_BASE-1:0]  addend_low;
  wide_vector_t            placed_sum;
  wide_vector_t            placed_carry;
  wide_vector_t            feed_sum;
  wide_vector_t            feed_carry;
  wide_vector_t            merged_sum;
  wide_vector_t            merged_carry;
  wide_vector_t            acc_sum_next;
  wide_vector_t            acc_carry_next;

  assign addend_low = addend_held[4*TREE_BASE-1:0] & {4*TREE_BASE{m3_last}};
  assign placed_sum = (wide_vector_t'(tree_sum) << (4 * TREE_BASE + SUM_LOW)) | wide_vector_t'(addend_low);
  assign placed_carry = wide_vector_t'(tree_carry) << (4 * TREE_BASE + CARRY_LOW);

  assign acc_carry_full = {acc_carry, 1'b0};

  assign feed_sum = acc_sum >> (4 * DIGITS_PER_PASS);
  assign feed_carry = acc_carry_full >> (4 * DIGITS_PER_PASS);

  assign merged_sum = save_sum(placed_sum, placed_carry, feed_sum);
  assign merged_carry = save_carry(placed_sum, placed_carry, feed_sum);
  assign acc_sum_next = save_sum(merged_sum, merged_carry, feed_carry);
  assign acc_carry_next = save_carry(merged_sum, merged_carry, feed_carry);

  always_ff @(posedge m3_clk) begin
    if (acc_preset) begin
      acc_sum <= PRESET;
      acc_carry <= '0;
    end else begin
      acc_sum <= acc_sum_next;
      acc_carry <= acc_carry_next[4*ACC_DIGITS-1:1];
    end
  end

  // ==========================================================================
  // CPA
  // ==========================================================================

  logic [RESULT_DIGITS-1:0]   digit_generate;
  logic [RESULT_DIGITS-1:0]   digit_propagate;
  logic [4*RESULT_DIGITS-1:0] digit_plain;
  logic [4*RESULT_DIGITS-1:0] digit_plus_one;
  logic [RESULT_DIGITS-1:0]   group_generate;
  logic [RESULT_DIGITS-1:0]   group_propagate;
  logic [RESULT_DIGITS-1:0]   digit_carry;
  logic [4*RESULT_DIGITS-1:0] result;

  always_comb begin
    logic [4:0] total;
    for (int digit = 0; digit < RESULT_DIGITS; digit++) begin
      total = 5'(value_4221(acc_sum[4*digit +: 4])) + 5'(value_4221(acc_carry_full[4*digit +: 4]));
      digit_generate[digit] = total > 5'd9;
      digit_propagate[digit] = total == 5'd9;
      digit_plain[4*digit +: 4] = 4'(total > 5'd9 ? total - 5'd10 : total);
      digit_plus_one[4*digit +: 4] = 4'(total > 5'd8 ? total - 5'd9 : total + 5'd1);
    end
  end

  // Kogge-Stone prefix over the digit carries
  always_comb begin
    group_generate = digit_generate;
    group_propagate = digit_propagate;
    for (int distance = 1; distance < RESULT_DIGITS; distance *= 2) begin
      group_generate = group_generate | (group_propagate & (group_generate << distance));
      group_propagate = group_propagate & (group_propagate << distance);
    end
    digit_carry = group_generate << 1;
  end

  always_comb begin
    for (int digit = 0; digit < RESULT_DIGITS; digit++) begin
      result[4*digit +: 4] = digit_carry[digit] ? digit_plus_one[4*digit +: 4] : digit_plain[4*digit +: 4];
    end
  end

  always_ff @(posedge cpa_clk) begin
    product <= result[4*ADDEND_DIGITS-1:0];
    carry <= result[4*ADDEND_DIGITS];
  end

endmodule
