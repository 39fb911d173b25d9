// ============================================================================
// dfdiv_seed.sv
// Seed table lookup and operand modification
// ============================================================================

module dfdiv_seed (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        read,
  input  logic        root,
  input  logic        parity,
  input  logic [31:0] x_top,
  output logic        valid,
  output logic [23:0] c0,
  output logic [35:0] x_mod,
  output logic        parity_error,

  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic        tbl_root,
  input  logic [8:0]  tbl_index,
  input  logic [20:0] tbl_wdata,
  output logic        tbl_ack,
  output logic [20:0] tbl_rdata
);

  // ==========================================================================
  // Functions
  // ==========================================================================

  function automatic logic [11:0] dpd_to_bcd(input logic [9:0] declet);
    logic p, q, r, s, t, u, v, w, x, y;
    {p, q, r, s, t, u, v, w, x, y} = declet;
    if (!v)
      return {1'b0, p, q, r, 1'b0, s, t, u, 1'b0, w, x, y};
    case ({w, x})
      2'b00:   return {1'b0, p, q, r, 1'b0, s, t, u, 3'b100, y};
      2'b01:   return {1'b0, p, q, r, 3'b100, u, 1'b0, s, t, y};
      2'b10:   return {3'b100, r, 1'b0, s, t, u, 1'b0, p, q, y};
      default:
        case ({s, t})
          2'b00:   return {3'b100, r, 3'b100, u, 1'b0, p, q, y};
          2'b01:   return {3'b100, r, 1'b0, p, q, u, 3'b100, y};
          2'b10:   return {1'b0, p, q, r, 3'b100, u, 3'b100, y};
          default: return {3'b100, r, 3'b100, u, 3'b100, y};
        endcase
    endcase
  endfunction

  function automatic logic [3:0] nines(input logic [3:0] digit);
    return 4'd9 - digit;
  endfunction

  // Five-digit BCD sum, carry out in bit 20
  function automatic logic [20:0] bcd_add5(input logic [19:0] a, input logic [19:0] b);
    logic [19:0] sum;
    logic        carry;
    logic [4:0]  digit_sum;
    carry = 1'b0;
    for (int k = 0; k < 5; k++) begin
      digit_sum = {1'b0, a[4*k +: 4]} + {1'b0, b[4*k +: 4]} + {4'd0, carry};
      carry     = digit_sum > 5'd9;
      if (carry)
        digit_sum = digit_sum + 5'd6;
      sum[4*k +: 4] = digit_sum[3:0];
    end
    return {carry, sum};
  endfunction

  // ==========================================================================
  // Index and macro select
  // ==========================================================================

  logic [3:0] x1;
  logic [3:0] x2;
  logic [3:0] x3;
  logic [7:0] seed_index;

  assign x1 = x_top[31:28];
  assign x2 = x_top[27:24];
  assign x3 = x_top[23:20];

  // Segments of 0.001, 0.002, 0.005 and 0.01 on [0.1, 0.2), [0.2, 0.3),
  // [0.3, 0.6) and [0.6, 1)
  function automatic logic [7:0] segment_of(input int d1, input int d2, input int d3);
    case (d1)
      1:       return 8'(10 * d2 + d3);
      2:       return 8'(100 + (10 * d2 + d3) / 2);
      3, 4, 5: return 8'(150 + (100 * (d1 - 3) + 10 * d2 + d3) / 5);
      default: return 8'(210 + 10 * (d1 - 6) + d2);
    endcase
  endfunction

  // The index is looked up rather than added up, to keep the path into the
  // access registers short. Codes that are not digits, and x1 = 0, are
  // don't-cares.
  typedef logic [7:0] index_table_t [4096];

  function automatic index_table_t index_table();
    logic [3:0] d1;
    logic [3:0] d2;
    logic [3:0] d3;
    for (int code = 0; code < 4096; code++) begin
      {d1, d2, d3} = 12'(code);
      if (d1 == 4'd0 || d1 > 4'd9 || d2 > 4'd9 || d3 > 4'd9)
        index_table[code] = 8'bx;
      else
        index_table[code] = segment_of(int'(d1), int'(d2), int'(d3));
    end
  endfunction

  localparam index_table_t INDEX_TABLE = index_table();

  assign seed_index = INDEX_TABLE[{x1, x2, x3}];

  logic [3:0]  seed_macro;
  logic [3:0]  table_macro;
  logic [11:0] seed_select;
  logic [11:0] table_select;

  // Reciprocal macros 0 to 3 by i[7:6], root macros 4 to 11 by {p, i[7:6]}
  assign seed_macro  = root ? 4'd4 + {1'b0, parity, seed_index[7:6]} : {2'b00, seed_index[7:6]};
  assign table_macro = tbl_root ? 4'd4 + {1'b0, tbl_index[8:6]} : {2'b00, tbl_index[7:6]};

  always_comb begin
    seed_select  = 12'd0;
    table_select = 12'd0;
    seed_select[seed_macro]   = 1'b1;
    table_select[table_macro] = 1'b1;
  end

  // ==========================================================================
  // SRAM access
  // ==========================================================================

  // Every access is chosen one cycle ahead and registered, so the SRAM pins
  // are driven straight from flops. The row of macros lies far from the
  // logic that computes the index, and a direct path missed the clock.
  // A seed read always wins, and a table access waits one cycle at most.
  logic        table_go;
  logic        table_stage1;
  logic        table_stage2;
  logic        seed_stage1;
  logic [11:0] access_enable;
  logic [5:0]  access_address;
  logic        access_write;
  logic [20:0] access_wdata;
  logic [20:0] sram_rdata [12];
  logic [11:0] data_select;

  assign table_go = tbl_req && !table_stage1 && !table_stage2 && !read && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_enable <= 12'd0;
      access_write  <= 1'b0;
    end else if (read) begin
      access_enable <= seed_select;
      access_write  <= 1'b0;
    end else if (table_go) begin
      access_enable <= table_select;
      access_write  <= tbl_write;
    end else begin
      access_enable <= 12'd0;
      access_write  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read)
      access_address <= seed_index[5:0];
    else if (table_go)
      access_address <= tbl_index[5:0];
  end

  always_ff @(posedge clk) begin
    if (table_go)
      access_wdata <= tbl_wdata;
  end

  for (genvar m = 0; m < 4; m++) begin : g_recip
    dfdiv_sram u_sram_recip (
      .clk     (clk),
      .test_se (scan_en),
      .enable  (access_enable[m]),
      .write   (access_write),
      .address (access_address),
      .wdata   (access_wdata),
      .rdata   (sram_rdata[m])
    );
  end

  for (genvar m = 0; m < 8; m++) begin : g_root
    dfdiv_sram u_sram_root (
      .clk     (clk),
      .test_se (scan_en),
      .enable  (access_enable[4+m]),
      .write   (access_write),
      .address (access_address),
      .wdata   (access_wdata),
      .rdata   (sram_rdata[4+m])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_select  <= 12'd0;
      table_stage1 <= 1'b0;
      table_stage2 <= 1'b0;
      seed_stage1  <= 1'b0;
    end else begin
      data_select  <= access_enable;
      table_stage1 <= table_go;
      table_stage2 <= table_stage1;
      seed_stage1  <= read;
    end
  end

  // Read mux
  logic [20:0] word;

  always_comb begin
    word = 21'd0;
    for (int k = 0; k < 12; k++)
      word = word | (sram_rdata[k] & {21{data_select[k]}});
  end

  assign tbl_ack   = table_stage2;
  assign tbl_rdata = word;

  // ==========================================================================
  // Seed output
  // ==========================================================================

  logic        read_pending;
  logic        root_reg;
  logic [31:0] x_reg;

  always_ff @(posedge clk) begin
    if (rst)
      read_pending <= 1'b0;
    else
      read_pending <= seed_stage1;
  end

  always_ff @(posedge clk) begin
    if (read) begin
      root_reg <= root;
      x_reg    <= x_top;
    end
  end

  // Segment midpoint m with four fraction digits
  logic [3:0]  x1_reg;
  logic [3:0]  x2_reg;
  logic [3:0]  x3_reg;
  logic [15:0] midpoint;

  assign x1_reg = x_reg[31:28];
  assign x2_reg = x_reg[27:24];
  assign x3_reg = x_reg[23:20];

  always_comb begin
    case (x1_reg)
      4'd1:              midpoint = {x1_reg, x2_reg, x3_reg, 4'd5};
      4'd2:              midpoint = {x1_reg, x2_reg, x3_reg | 4'd1, 4'd0};
      4'd3, 4'd4, 4'd5:  midpoint = {x1_reg, x2_reg, x3_reg >= 4'd5 ? 4'd7 : 4'd2, 4'd5};
      default:           midpoint = {x1_reg, x2_reg, 4'd5, 4'd0};
    endcase
  end

  // X' = k*m - X8 - 1e-8
  // The four low digits of k*m are zero, so the low half of X' is the nines
  // complement of x5..x8 and only the high half needs an adder.
  logic [20:0] double_m;
  logic [20:0] triple_m;
  logic [19:0] scaled_m;
  logic [20:0] high_sum;
  logic [35:0] x_mod_next;

  assign double_m = bcd_add5({4'd0, midpoint}, {4'd0, midpoint});
  assign triple_m = bcd_add5(double_m[19:0], {4'd0, midpoint});
  assign scaled_m = root_reg ? triple_m[19:0] : double_m[19:0];
  assign high_sum = bcd_add5(scaled_m, {4'd0, nines(x_reg[31:28]), nines(x_reg[27:24]),
                                        nines(x_reg[23:20]), nines(x_reg[19:16])});

  assign x_mod_next = {high_sum[19:16] - 4'd1, high_sum[15:0],
                       nines(x_reg[15:12]), nines(x_reg[11:8]),
                       nines(x_reg[7:4]), nines(x_reg[3:0])};

  // Output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      valid        <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      valid <= read_pending;
      if (read_pending)
        parity_error <= ^word;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      c0    <= {dpd_to_bcd(word[19:10]), dpd_to_bcd(word[9:0])};
      x_mod <= x_mod_next;
    end
  end

endmodule
