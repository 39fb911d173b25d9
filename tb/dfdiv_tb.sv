// ============================================================================
// dfdiv_tb.sv
// Self-checking top-level testbench of dfdiv
// ============================================================================

module dfdiv_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Limits and addresses
  // --------------------------------------------------------------------------

  // The synchronous reset reaches the result registers at the fourth edge
  // after rst_n falls at the latest, so the outputs must read zero from the
  // fifth edge sampled low.
  localparam int CLEAR_EDGES    = 5;
  localparam int LEAVE_EDGES    = 5;
  localparam int DIV128_BOUND   = 90;
  localparam int REG_TIMEOUT    = 100;
  localparam int RESULT_TIMEOUT = 2000;
  localparam int STALL_LIMIT    = 5000;
  localparam int KILL_READY     = 3;
  localparam int TABLE_WORDS    = 768;
  localparam int VECTOR_DEPTH   = 1024;

  localparam logic [13:0] CONTROL       = 14'h0000;
  localparam logic [13:0] STATUS        = 14'h0001;
  localparam logic [13:0] PARITY_ERRORS = 14'h0002;
  localparam logic [13:0] ID            = 14'h0003;
  localparam logic [13:0] RECIP_TABLE   = 14'h1000;
  localparam logic [13:0] ROOT_TABLE    = 14'h2000;
  localparam logic [31:0] ID_VALUE      = 32'hDFD1_0001;

  localparam string CASES = "tests/cases/";

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [3:0]   opcode;
    logic [3:0]   format;
    logic [3:0]   mode;
    logic [127:0] operand_a;
    logic [127:0] operand_b;
    logic [127:0] result;
    logic [7:0]   flags;
    logic [3:0]   table_error;
  } vector_t;

  vector_t     vectors [VECTOR_DEPTH];
  int          vector_count;
  string       vector_file;
  logic [31:0] table_image [TABLE_WORDS];

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         issue_valid;
  wire          issue_ready;
  logic         issue_opcode;
  logic         issue_format;
  logic [2:0]   issue_round_mode;
  logic [127:0] issue_operand_a;
  logic [127:0] issue_operand_b;
  logic [5:0]   issue_tag;
  logic         kill;
  wire          result_valid;
  wire  [127:0] result_data;
  wire  [4:0]   result_flags;
  wire  [5:0]   result_tag;
  wire          result_table_error;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_write;
  logic [13:0]  reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [11:0]  scan_in;
  wire  [11:0]  scan_out;

  dfdiv dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .issue_valid        (issue_valid),
    .issue_ready        (issue_ready),
    .issue_opcode       (issue_opcode),
    .issue_format       (issue_format),
    .issue_round_mode   (issue_round_mode),
    .issue_operand_a    (issue_operand_a),
    .issue_operand_b    (issue_operand_b),
    .issue_tag          (issue_tag),
    .kill               (kill),
    .result_valid       (result_valid),
    .result_data        (result_data),
    .result_flags       (result_flags),
    .result_tag         (result_tag),
    .result_table_error (result_table_error),
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real  clk_period_ns;
  real  reg_period_ns;
  event core_sample;
  event reg_sample;

  // Every check and handshake decision is taken at a strobe 1 ps before the
  // rising edge, where it sees exactly what the edge will sample, whatever
  // order the simulator runs processes in at the edge itself.
  task automatic run_core_clock();
    int period_ps = int'(clk_period_ns * 1000.0);
    int high_ps   = period_ps / 2;
    forever begin
      #((period_ps - high_ps - 1) / 1000.0);
      -> core_sample;
      #0.001 clk = 1'b1;
      #(high_ps / 1000.0) clk = 1'b0;
    end
  endtask

  task automatic run_reg_clock();
    int period_ps = int'(reg_period_ns * 1000.0);
    int high_ps   = period_ps / 2;

    // start out of phase with clk
    #0.377;
    forever begin
      #((period_ps - high_ps - 1) / 1000.0);
      -> reg_sample;
      #0.001 reg_clk = 1'b1;
      #(high_ps / 1000.0) reg_clk = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Failure reporting
  // --------------------------------------------------------------------------

  int failures;

  task automatic fail(input string message);
    failures++;
    $error("%s", message);
  endtask

  // --------------------------------------------------------------------------
  // Core-domain monitor
  // --------------------------------------------------------------------------

  typedef enum {DISABLED, CHANGING, ENABLED} enable_t;

  longint  edge_number;
  bit      core_checking;
  int      core_low_edges;
  bit      outputs_cleared;
  enable_t enable_state;
  longint  last_progress_edge;

  // operation on the issue pins
  vector_t drive_vector;
  string   drive_label;

  // operation in flight
  bit         expect_valid;
  vector_t    expect_vector;
  string      expect_label;
  logic [5:0] expect_tag;
  longint     expect_issue_edge;
  longint     expect_kill_edge;

  // outcome counters
  int      transfers;
  int      results;
  int      drops;
  int      reset_drops;
  longint  last_transfer_edge;
  int      last_latency;
  int      max_div128_latency;
  int      div128_results;
  int      max_latency [2][2];
  longint  ready_deadline;
  bit      ready_seen;

  // outputs at the previous strobe
  logic         previous_valid;
  logic [127:0] previous_data;
  logic [4:0]   previous_flags;
  logic [5:0]   previous_tag;
  logic         previous_table_error;

  function automatic string describe(vector_t vector);
    return $sformatf("op %0d fmt %0d mode %0d a %h b %h",
                     vector.opcode[0], vector.format[0], vector.mode[2:0],
                     vector.operand_a, vector.operand_b);
  endfunction

  task automatic check_field(input string name, input logic [127:0] now,
                             input logic [127:0] held, input bit may_clear);
    if (now === held)
      return;
    if (may_clear && now === '0)
      return;
    fail($sformatf("edge %0d: %s changed from %h to %h without result_valid",
                   edge_number, name, held, now));
  endtask

  task automatic check_result();
    int latency;
    vector_t want = expect_vector;
    if (!expect_valid) begin
      fail($sformatf("edge %0d: result with no operation in flight (tag %h data %h flags %h)",
                     edge_number, result_tag, result_data, result_flags));
      return;
    end
    latency = int'(edge_number - 1 - expect_issue_edge);
    if (expect_kill_edge >= 0 && expect_kill_edge < edge_number - 1)
      fail($sformatf("edge %0d: %s returned a result although kill was sampled at edge %0d, %0d edges before result_valid rose",
                     edge_number, expect_label, expect_kill_edge, edge_number - 1 - expect_kill_edge));
    if (result_data !== want.result || result_flags !== want.flags[4:0] ||
        result_tag !== expect_tag || result_table_error !== want.table_error[0])
      fail($sformatf("edge %0d: %s (%s): expected data %h flags %h tag %h table_error %b, got data %h flags %h tag %h table_error %b",
                     edge_number, expect_label, describe(want),
                     want.result, want.flags[4:0], expect_tag, want.table_error[0],
                     result_data, result_flags, result_tag, result_table_error));
    if (want.opcode[0] == 1'b0 && want.format[0] == 1'b1) begin
      div128_results++;
      if (latency > max_div128_latency)
        max_div128_latency = latency;
      if (latency > DIV128_BOUND)
        fail($sformatf("edge %0d: %s: decimal128 divide took %0d cycles, bound %0d",
                       edge_number, expect_label, latency, DIV128_BOUND));
    end
    if (latency > max_latency[want.opcode[0]][want.format[0]])
      max_latency[want.opcode[0]][want.format[0]] = latency;
    last_latency = latency;
    results++;
    expect_valid = 1'b0;
    last_progress_edge = edge_number;
  endtask

  always @(core_sample) begin : core_monitor
    bit result_now;
    bit in_reset_window;
    edge_number++;

    // reset bookkeeping
    if (rst_n !== 1'b1) begin
      core_low_edges++;
      if (core_low_edges == 1 && enable_state != CHANGING)
        enable_state = DISABLED;
      if (core_low_edges >= CLEAR_EDGES) begin
        core_checking   = 1'b1;
        outputs_cleared = 1'b1;
      end
    end else begin
      core_low_edges = 0;
    end
    in_reset_window = core_low_edges > 0 && core_low_edges < CLEAR_EDGES;

    if (core_checking) begin
      // result port
      result_now = result_valid === 1'b1;
      if (result_now) begin
        if (previous_valid === 1'b1)
          fail($sformatf("edge %0d: result_valid high for two cycles", edge_number));
        check_result();
        outputs_cleared = 1'b0;
      end else if (result_valid !== 1'b0) begin
        fail($sformatf("edge %0d: result_valid is %b", edge_number, result_valid));
      end else if (outputs_cleared) begin
        if (result_data !== '0 || result_flags !== '0 || result_tag !== '0 || result_table_error !== 1'b0)
          fail($sformatf("edge %0d: result outputs not zero after reset (data %h flags %h tag %h table_error %b)",
                         edge_number, result_data, result_flags, result_tag, result_table_error));
      end else begin
        check_field("result_data", result_data, previous_data, in_reset_window);
        check_field("result_flags", 128'(result_flags), 128'(previous_flags), in_reset_window);
        check_field("result_tag", 128'(result_tag), 128'(previous_tag), in_reset_window);
        check_field("result_table_error", 128'(result_table_error), 128'(previous_table_error),
                    in_reset_window);
      end

      // operation dropped by a reset
      if (core_low_edges >= CLEAR_EDGES && expect_valid) begin
        expect_valid = 1'b0;
        reset_drops++;
      end

      // kill of the operation in flight
      if (expect_valid && expect_kill_edge >= 0 && edge_number >= expect_kill_edge + 2) begin
        expect_valid   = 1'b0;
        drops++;
        ready_deadline = expect_kill_edge + KILL_READY;
        ready_seen     = 1'b0;
        last_progress_edge = edge_number;
      end
      if (kill === 1'b1 && expect_valid && expect_kill_edge < 0)
        expect_kill_edge = edge_number;

      // issue port
      if (issue_ready !== 1'b0 && issue_ready !== 1'b1)
        fail($sformatf("edge %0d: issue_ready is %b", edge_number, issue_ready));
      if (issue_ready === 1'b1) begin
        ready_seen = 1'b1;
        if (rst_n !== 1'b1)
          fail($sformatf("edge %0d: issue_ready high while rst_n is low", edge_number));
        if (expect_valid || result_now)
          fail($sformatf("edge %0d: issue_ready high while %s is in flight", edge_number, expect_label));
        if (enable_state == DISABLED)
          fail($sformatf("edge %0d: issue_ready high while CONTROL.ENABLE is clear", edge_number));
      end
      if (ready_deadline >= 0 && edge_number >= ready_deadline) begin
        if (!ready_seen && rst_n === 1'b1)
          fail($sformatf("edge %0d: issue_ready not back within %0d cycles of the kill sampled at edge %0d",
                         edge_number, KILL_READY, ready_deadline - KILL_READY));
        ready_deadline = -1;
      end
      if (expect_valid && edge_number - expect_issue_edge > RESULT_TIMEOUT) begin
        fail($sformatf("edge %0d: no result for %s after %0d cycles",
                       edge_number, expect_label, RESULT_TIMEOUT));
        expect_valid = 1'b0;
      end

      // transfer
      if (issue_valid === 1'b1 && issue_ready === 1'b1) begin
        expect_valid      = 1'b1;
        expect_vector     = drive_vector;
        expect_label      = drive_label;
        expect_tag        = issue_tag;
        expect_issue_edge = edge_number;
        expect_kill_edge  = -1;
        last_transfer_edge = edge_number;
        last_progress_edge = edge_number;
        transfers++;
      end
    end

    previous_valid       = result_valid;
    previous_data        = result_data;
    previous_flags       = result_flags;
    previous_tag         = result_tag;
    previous_table_error = result_table_error;
  end

  // --------------------------------------------------------------------------
  // Register-domain monitor
  // --------------------------------------------------------------------------

  bit      reg_checking;
  int      reg_low_edges;
  logic    previous_ack;
  realtime core_fall_time;
  realtime core_rise_time;
  int      acks;

  always @(negedge rst_n) core_fall_time = $realtime;
  always @(posedge rst_n) core_rise_time = $realtime;

  // The register domain may still acknowledge an access that was under way
  // when rst_n fell, until the core reset has passed both synchronizers.
  function automatic bit core_blocks_ack();
    if (rst_n !== 1'b1)
      return $realtime - core_fall_time > 4 * clk_period_ns + 3 * reg_period_ns;
    return core_rise_time > core_fall_time && $realtime - core_rise_time < 4 * clk_period_ns;
  endfunction

  always @(reg_sample) begin : reg_monitor
    if (reg_rst_n !== 1'b1) begin
      reg_low_edges++;
      if (reg_low_edges >= 4)
        reg_checking = 1'b1;
    end else begin
      reg_low_edges = 0;
    end

    if (reg_checking) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail($sformatf("reg_ack is %b", reg_ack));
      if (reg_ack === 1'b1) begin
        acks++;
        last_progress_edge = edge_number;
        if (reg_req !== 1'b1)
          fail("reg_ack without a request");
        if (previous_ack === 1'b1)
          fail("reg_ack high for two cycles");
        if (reg_rst_n !== 1'b1)
          fail("reg_ack high while reg_rst_n is low");
        if (core_blocks_ack())
          fail("reg_ack high while the core domain is in reset");
        if (reg_write === 1'b1 && reg_rdata !== '0)
          fail($sformatf("write to %h returned data %h", reg_addr, reg_rdata));
      end else if (reg_rdata !== '0) begin
        fail($sformatf("reg_rdata is %h outside a reg_ack cycle", reg_rdata));
      end
    end
    previous_ack = reg_ack;
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  // With hold_request set the requester keeps reg_req high from one access to
  // the next and only changes the address and data, as a bus bridge does.
  bit hold_request;

  task automatic reg_access(input bit write, input logic [13:0] address,
                            input logic [31:0] data, output logic [31:0] read_data);
    int waited = 0;
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = write ? data : $urandom();
    if (write && address == CONTROL)
      enable_state = CHANGING;
    forever begin
      @(reg_sample);
      if (reg_ack === 1'b1)
        break;
      if (reg_rst_n === 1'b1 && rst_n === 1'b1)
        waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack within %0d cycles for %s of %h",
                       REG_TIMEOUT, write ? "write" : "read", address));
        break;
      end
    end
    read_data = reg_rdata;
    if (write && address == CONTROL)
      enable_state = data[0] ? ENABLED : DISABLED;
    if (!hold_request) begin
      @(negedge reg_clk);
      reg_req = 1'b0;
      reg_addr = 14'($urandom());
      reg_wdata = $urandom();
    end
  endtask

  task automatic reg_write_word(input logic [13:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_expect(input logic [13:0] address, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    reg_access(1'b0, address, 32'h0, data);
    if (data !== expected)
      fail($sformatf("read of %h (%s): expected %h, got %h", address, what, expected, data));
  endtask

  task automatic reg_release();
    hold_request = 1'b0;
    @(negedge reg_clk);
    reg_req = 1'b0;
  endtask

  // A bridge clocked by reg_clk keeps reg_req high and drives the next
  // address and data just after the edge at which it samples reg_ack.
  task automatic bridge_access(input bit write, input logic [13:0] address,
                               input logic [31:0] data, output logic [31:0] read_data);
    int waited = 0;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = write ? data : $urandom();
    forever begin
      @(reg_sample);
      if (reg_ack === 1'b1)
        break;
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("bridge: no reg_ack within %0d cycles for %s of %h",
                       REG_TIMEOUT, write ? "write" : "read", address));
        break;
      end
    end
    read_data = reg_rdata;
    @(posedge reg_clk);
    #0.020;
  endtask

  // --------------------------------------------------------------------------
  // Tables and firmware
  // --------------------------------------------------------------------------

  function automatic logic [13:0] table_address(int line);
    return line < 256 ? RECIP_TABLE + 14'(line) : ROOT_TABLE + 14'(line - 256);
  endfunction

  // A word with bits [31:21] set cannot come from the file, so the fill
  // value tells which lines were read, in two-state simulation too.
  task automatic load_table_image();
    int count = 0;
    foreach (table_image[line])
      table_image[line] = '1;
    $readmemh({CASES, "seed_tables.hex"}, table_image);
    foreach (table_image[line])
      if (table_image[line][31:21] == '0)
        count++;
    if (count != TABLE_WORDS)
      fail($sformatf("seed_tables.hex holds %0d words, %0d expected", count, TABLE_WORDS));
  endtask

  task automatic load_tables();
    hold_request = 1'b1;
    for (int line = 0; line < TABLE_WORDS; line++)
      reg_write_word(table_address(line), table_image[line]);
    reg_release();
  endtask

  task automatic read_back_tables(input int step);
    hold_request = 1'b1;
    for (int line = 0; line < TABLE_WORDS; line += step)
      reg_expect(table_address(line), {11'b0, table_image[line][20:0]}, "table word");
    reg_release();
  endtask

  task automatic read_back_lines(input int lines[$]);
    foreach (lines[index])
      reg_expect(table_address(lines[index]), {11'b0, table_image[lines[index]][20:0]}, "table word");
  endtask

  task automatic enable_unit();
    reg_write_word(CONTROL, 32'h1);
  endtask

  task automatic firmware_start(input int read_step);
    load_tables();
    read_back_tables(read_step);
    reg_expect(ID, ID_VALUE, "ID");
    enable_unit();
  endtask

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  bit hold_valid;
  int tag_counter;

  function automatic logic [127:0] random_wide();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  task automatic load_vectors(input string name);
    vector_file = name;
    foreach (vectors[index])
      vectors[index] = '1;
    $readmemh({CASES, name}, vectors);
    vector_count = 0;
    while (vector_count < VECTOR_DEPTH && vectors[vector_count].opcode != 4'hF)
      vector_count++;
    if (vector_count == 0)
      fail($sformatf("no vectors in %s", name));
  endtask

  task automatic park_issue_pins();
    issue_valid      = 1'b0;
    issue_opcode     = 1'($urandom());
    issue_format     = 1'($urandom());
    issue_round_mode = 3'($urandom());
    issue_operand_a  = random_wide();
    issue_operand_b  = random_wide();
    issue_tag        = 6'($urandom());
  endtask

  task automatic drive_operation(input vector_t vector, input string label);
    drive_vector     = vector;
    drive_label      = label;
    issue_valid      = 1'b1;
    issue_opcode     = vector.opcode[0];
    issue_format     = vector.format[0];
    issue_round_mode = vector.mode[2:0];
    issue_operand_a  = vector.operand_a;
    issue_operand_b  = vector.operand_b;
    // decimal64 ignores the upper half of each operand
    if (vector.format[0] == 1'b0) begin
      issue_operand_a[127:64] = {$urandom(), $urandom()};
      issue_operand_b[127:64] = {$urandom(), $urandom()};
    end
    issue_tag   = 6'(tag_counter);
    tag_counter = tag_counter + 1 + $urandom_range(0, 2);
  endtask

  // Offers the operation from the next falling edge until a rising edge
  // takes it.
  task automatic issue(input vector_t vector, input string label);
    @(negedge clk);
    drive_operation(vector, label);
    do
      @(core_sample);
    while (issue_ready !== 1'b1);
    if (!hold_valid) begin
      @(negedge clk);
      park_issue_pins();
    end
  endtask

  task automatic issue_vector(input int index);
    issue(vectors[index], $sformatf("%s vector %0d", vector_file, index + 1));
  endtask

  task automatic wait_idle();
    @(negedge clk);
    while (expect_valid)
      @(negedge clk);
  endtask

  task automatic wait_core_edges(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic run_vectors(input int first, input int count, input int max_gap);
    for (int index = first; index < first + count && index < vector_count; index++) begin
      issue_vector(index);
      if (max_gap > 0)
        wait_core_edges($urandom_range(0, max_gap));
    end
    if (hold_valid) begin
      @(negedge clk);
      park_issue_pins();
    end
    wait_idle();
  endtask

  task automatic run_file(input string name, input int max_gap);
    load_vectors(name);
    run_vectors(0, vector_count, max_gap);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic power_on_reset();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    repeat (8)
      @(negedge reg_clk);
    repeat (CLEAR_EDGES + 3)
      @(negedge clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_edges(LEAVE_EDGES);
  endtask

  // Offsets are cut to whole picoseconds the way the clocks are, so that half
  // a period lands exactly on the falling edge. A reset that falls together
  // with the clock is a case of its own for the clock-gate latches.
  function automatic real offset_ns(input real fraction, input real period_ns);
    return $floor(fraction * $floor(period_ns * 1000.0 + 0.5)) / 1000.0;
  endfunction

  task automatic assert_core_reset_after_edge(input real fraction);
    @(posedge clk);
    #(offset_ns(fraction, clk_period_ns));
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    wait_core_edges(CLEAR_EDGES + 2);
    rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(input real fraction);
    @(posedge reg_clk);
    #(offset_ns(fraction, reg_period_ns));
    reg_rst_n = 1'b0;
    repeat (5)
      @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Kill
  // --------------------------------------------------------------------------

  // Raises kill for the one cycle before the given edge, so that exactly
  // that edge samples it.
  task automatic kill_at_edge(input longint sample_edge);
    while (edge_number < sample_edge - 1)
      @(negedge clk);
    kill = 1'b1;
    @(negedge clk);
    kill = 1'b0;
  endtask

  // A kill sampled after the transfer edge and before the edge at which
  // result_valid would rise drops the operation.
  task automatic kill_trial(input vector_t vector, input string label, input int latency,
                            input int before_result);
    int results_before = results;
    int drops_before   = drops;
    bit dropped        = before_result >= 1;
    longint issue_edge;
    if (before_result >= latency)
      return;
    issue(vector, label);
    issue_edge = last_transfer_edge;
    kill_at_edge(issue_edge + latency - before_result);
    wait_idle();
    wait_core_edges(KILL_READY + 1);
    if (dropped && drops != drops_before + 1)
      fail($sformatf("%s: kill sampled %0d edges before the result did not drop it",
                     label, before_result));
    if (!dropped && results != results_before + 1)
      fail($sformatf("%s: kill sampled %0d edges before the result lost the result",
                     label, before_result));
  endtask

  task automatic kill_at_transfer(input vector_t vector, input string label);
    int results_before = results;
    @(negedge clk);
    drive_operation(vector, label);
    kill = 1'b1;
    do
      @(core_sample);
    while (issue_ready !== 1'b1);
    @(negedge clk);
    kill = 1'b0;
    park_issue_pins();
    wait_idle();
    if (results != results_before + 1)
      fail($sformatf("%s: kill sampled at the transfer edge dropped the operation", label));
  endtask

  task automatic test_kill();
    // quiet NaN / 7.5, 7.5 / 0 and 7.5 / -3 in decimal64, the first two in decimal128
    int special_picks[$] = '{108, 192, 205, 412, 496};
    int random_picks[$]  = '{0, 1, 2, 3, 4, 5, 6, 7};
    vector_t picked[$];
    string   labels[$];
    load_vectors("specials.vec");
    foreach (special_picks[pick]) begin
      picked.push_back(vectors[special_picks[pick]]);
      labels.push_back($sformatf("specials.vec vector %0d", special_picks[pick] + 1));
    end
    load_vectors("random.vec");
    foreach (random_picks[pick]) begin
      picked.push_back(vectors[random_picks[pick]]);
      labels.push_back($sformatf("random.vec vector %0d", random_picks[pick] + 1));
    end

    foreach (picked[pick]) begin
      vector_t vector = picked[pick];
      string   label  = labels[pick];
      int      latency;
      longint  issue_edge;
      issue(vector, label);
      wait_idle();
      latency = last_latency;

      // relative to the edge at which result_valid would rise
      kill_trial(vector, label, latency, 3);
      kill_trial(vector, label, latency, 2);
      kill_trial(vector, label, latency, 1);
      kill_trial(vector, label, latency, 0);
      kill_trial(vector, label, latency, -1);
      kill_trial(vector, label, latency, latency - 1);

      // kill sampled at the transfer edge and while idle
      kill_at_transfer(vector, label);
      @(negedge clk);
      kill = 1'b1;
      @(negedge clk);
      kill = 1'b0;
      issue(vector, label);
      wait_idle();

      // a kill held high across a transfer drops the new operation at the next edge
      @(negedge clk);
      kill = 1'b1;
      issue(vector, label);
      issue_edge = last_transfer_edge;
      @(negedge clk);
      kill = 1'b0;
      wait_idle();
      if (expect_kill_edge != issue_edge + 1)
        fail($sformatf("%s: kill held across the transfer sampled at edge %0d, expected %0d",
                       label, expect_kill_edge, issue_edge + 1));
      wait_core_edges(KILL_READY + 1);
    end
    run_vectors(40, 24, 2);
  endtask

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  task automatic expect_core_reset_state();
    reg_expect(CONTROL, 32'h0, "CONTROL after core reset");
    reg_expect(PARITY_ERRORS, 32'h0, "PARITY_ERRORS after core reset");
  endtask

  task automatic test_core_reset();
    real fractions[$] = '{0.05, 0.3, 0.5, 0.7, 0.95};
    int  lead_ps[$]   = '{300, 30, 150, 450, 700};
    int  period_ps    = int'(clk_period_ns * 1000.0);
    load_vectors("random.vec");
    run_vectors(0, 8, 1);

    // no transfer once rst_n has fallen, at several offsets in the period
    foreach (fractions[step]) begin
      int transfers_before;
      reg_write_word(PARITY_ERRORS, 32'h0000_1234 + step);
      wait_idle();
      while (issue_ready !== 1'b1)
        @(negedge clk);
      transfers_before = transfers;
      @(posedge clk);
      #0.01;
      drive_operation(vectors[8 + step], "offered as rst_n falls");
      #(offset_ns(fractions[step], clk_period_ns) - 0.01);
      rst_n = 1'b0;
      @(posedge clk);
      @(negedge clk);
      if (transfers != transfers_before)
        fail($sformatf("transfer accepted after rst_n fell %0.2f of a period after the edge",
                       fractions[step]));

      // issue_valid stays high through the reset and the register request
      // waits in the first cycle after it
      fork
        release_core_reset();
        expect_core_reset_state();
      join
      if (transfers != transfers_before)
        fail("transfer accepted before CONTROL.ENABLE was set again");
      enable_unit();
      while (transfers == transfers_before)
        @(negedge clk);
      park_issue_pins();
      wait_idle();
    end

    // reset while an operation finishes: the right result or none
    foreach (fractions[step]) begin
      for (int before_result = -1; before_result <= 2; before_result++) begin
        int latency;
        longint issue_edge;
        issue_vector(16 + step);
        wait_idle();
        latency = last_latency;
        issue_vector(16 + step);
        issue_edge = last_transfer_edge;
        while (edge_number < issue_edge + latency - before_result - 1)
          @(negedge clk);
        assert_core_reset_after_edge(fractions[step]);
        fork
          release_core_reset();
          expect_core_reset_state();
        join
        enable_unit();
      end
    end

    // rst_n falling late in the cycle that ends with the result edge
    foreach (lead_ps[step]) begin
      int     latency;
      int     outcomes_before;
      longint issue_edge;
      issue_vector(24 + step);
      wait_idle();
      latency = last_latency;
      outcomes_before = results + reset_drops;
      issue_vector(24 + step);
      issue_edge = last_transfer_edge;
      while (edge_number < issue_edge + latency - 2)
        @(negedge clk);
      @(posedge clk);
      #((period_ps - lead_ps[step]) / 1000.0);
      rst_n = 1'b0;
      fork
        release_core_reset();
        expect_core_reset_state();
      join
      if (results + reset_drops != outcomes_before + 1)
        fail($sformatf("rst_n %0d ps before the result edge: %0d results and drops, 1 expected",
                       lead_ps[step], results + reset_drops - outcomes_before));
      enable_unit();
    end

    // The first operation after a reset is transferred as early as the
    // ENABLE write held through the reset allows, then later by one cycle
    // per round.
    for (int delay = 0; delay < 10; delay++) begin
      int results_before;
      wait_idle();
      results_before = results;
      rst_n = 1'b0;
      fork
        release_core_reset();
        begin
          wait_core_edges(2);
          enable_unit();
        end
        // A wait on rst_n here kept the reset synchronizer from being
        // cleared in Verilator, so the release is counted in edges.
        begin
          wait_core_edges(CLEAR_EDGES + 2 + delay);
          issue_vector(32 + delay);
        end
      join
      wait_idle();
      if (results != results_before + 1)
        fail($sformatf("no result for the operation issued %0d cycles after the reset", delay));
    end

    // reset in mid-traffic, then the tables must still hold
    for (int round = 0; round < 4; round++) begin
      fork
        run_vectors(24 + 8 * round, 8, 1);
        begin
          wait_core_edges(60 + 73 * round);
          #(offset_ns(fractions[round], clk_period_ns));
          rst_n = 1'b0;
          release_core_reset();
          enable_unit();
        end
      join
    end
    read_back_tables(7);
    run_vectors(56, 16, 1);
  endtask

  // --------------------------------------------------------------------------
  // Register-domain reset
  // --------------------------------------------------------------------------

  task automatic test_reg_reset();
    real fractions[$] = '{0.05, 0.3, 0.5, 0.7, 0.95};
    load_vectors("random.vec");
    reg_write_word(PARITY_ERRORS, 32'h0000_0777);

    // operation in flight survives a register-domain reset
    foreach (fractions[step]) begin
      int results_before = results;
      issue_vector(step);
      pulse_reg_reset(fractions[step]);
      wait_idle();
      if (results != results_before + 1)
        fail("result lost across a register-domain reset");
    end

    // No access completes once reg_rst_n has fallen. The request stays high
    // through the reset, so it is a request in the first cycle after it.
    foreach (fractions[step]) begin
      fork
        reg_expect(ID, ID_VALUE, "ID across a register reset");
        begin
          @(posedge reg_ack);
          #(offset_ns(fractions[step], reg_period_ns));
          reg_rst_n = 1'b0;
          repeat (5)
            @(negedge reg_clk);
          reg_rst_n = 1'b1;
        end
      join
    end

    // a request raised as reg_rst_n rises
    foreach (fractions[step]) begin
      logic [31:0] data;
      @(posedge reg_clk);
      #(offset_ns(fractions[step], reg_period_ns));
      reg_rst_n = 1'b0;
      repeat (4)
        @(negedge reg_clk);
      fork
        begin
          @(negedge reg_clk);
          reg_rst_n = 1'b1;
        end
        reg_access(1'b0, PARITY_ERRORS, 32'h0, data);
      join
      if (data !== 32'h0000_0777)
        fail($sformatf("PARITY_ERRORS read in the first cycle after a register reset: expected 00000777, got %h",
                       data));
    end

    // reset in mid-traffic on the register port
    for (int round = 0; round < 3; round++) begin
      fork
        begin
          reg_write_word(RECIP_TABLE + 14'd250, 32'h0);
          read_back_tables(23 + round);
        end
        begin
          repeat (40 + 17 * round)
            @(negedge reg_clk);
          #(offset_ns(fractions[round], reg_period_ns));
          reg_rst_n = 1'b0;
          repeat (5)
            @(negedge reg_clk);
          reg_rst_n = 1'b1;
        end
        run_vectors(8 + 8 * round, 8, 2);
      join
    end

    // core state untouched
    reg_expect(CONTROL, 32'h1, "CONTROL after register reset");
    reg_expect(PARITY_ERRORS, 32'h0000_0777, "PARITY_ERRORS after register reset");
    run_vectors(40, 24, 1);
  endtask

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  task automatic test_registers();
    logic [13:0] unlisted[$] = '{14'h0004, 14'h0FFF, 14'h0800, 14'h1100, 14'h1FFF,
                                 14'h2200, 14'h3000, 14'h3FFF};
    reg_expect(ID, ID_VALUE, "ID");
    reg_write_word(ID, 32'h0);
    reg_expect(ID, ID_VALUE, "ID after a write");
    reg_expect(STATUS, 32'h0, "STATUS while idle");
    reg_write_word(STATUS, 32'hFFFF_FFFF);
    reg_expect(STATUS, 32'h0, "STATUS after a write");
    reg_expect(CONTROL, 32'h1, "CONTROL");
    reg_write_word(CONTROL, 32'hFFFF_FFFE);
    reg_expect(CONTROL, 32'h0, "CONTROL with ENABLE cleared");
    reg_write_word(CONTROL, 32'hFFFF_FFFF);
    reg_expect(CONTROL, 32'h1, "CONTROL unused bits");
    reg_write_word(PARITY_ERRORS, 32'hABCD_1234);
    reg_expect(PARITY_ERRORS, 32'h0000_1234, "PARITY_ERRORS");
    reg_write_word(PARITY_ERRORS, 32'h0);
    reg_expect(PARITY_ERRORS, 32'h0, "PARITY_ERRORS cleared");

    // unused table bits, unused indices
    reg_write_word(RECIP_TABLE + 14'd250, 32'hFFFF_FFFF);
    reg_expect(RECIP_TABLE + 14'd250, 32'h001F_FFFF, "unused bits of a table word");
    reg_write_word(ROOT_TABLE + 14'd511, 32'h0015_5555);
    reg_expect(ROOT_TABLE + 14'd511, 32'h0015_5555, "last root word");
    reg_write_word(RECIP_TABLE + 14'd250, 32'h0);
    reg_write_word(ROOT_TABLE + 14'd511, 32'h0);

    // unlisted addresses read zero and do not alias
    foreach (unlisted[index]) begin
      reg_write_word(unlisted[index], 32'hFFFF_FFFE);
      reg_expect(unlisted[index], 32'h0, "unlisted address");
    end
    reg_expect(PARITY_ERRORS, 32'h0, "PARITY_ERRORS after unlisted writes");
    reg_write_word(14'h3010, 32'h001F_FFFF);
    reg_write_word(14'h0010, 32'h001F_FFFF);
    reg_expect(RECIP_TABLE + 14'h010, {11'b0, table_image[16][20:0]}, "table word after an unlisted write");
    reg_expect(ROOT_TABLE + 14'h010, {11'b0, table_image[256 + 16][20:0]}, "table word after an unlisted write");
    reg_expect(CONTROL, 32'h1, "CONTROL after unlisted writes");

    // a bridge that keeps reg_req high through mixed reads and writes
    hold_request = 1'b1;
    reg_write_word(PARITY_ERRORS, 32'h0000_0042);
    reg_expect(PARITY_ERRORS, 32'h0000_0042, "PARITY_ERRORS, request held");
    reg_expect(ID, ID_VALUE, "ID, request held");
    reg_write_word(PARITY_ERRORS, 32'h0);
    reg_expect(CONTROL, 32'h1, "CONTROL, request held");
    reg_release();

    bridge_burst();

    load_vectors("review.vec");
    run_vectors(0, 16, 2);
    read_back_lines('{0, 16, 255, 256, 272, 511, 512, 767});
  endtask

  // Every word of a burst through the bridge must land, and the tables are
  // restored through the bridge as well.
  task automatic bridge_burst();
    int          lines[$];
    logic [31:0] pattern;
    logic [31:0] data;
    for (int line = 240; line < 256; line++)
      lines.push_back(line);
    for (int line = 504; line < 520; line++)
      lines.push_back(line);

    @(posedge reg_clk);
    #0.020;
    foreach (lines[index]) begin
      pattern = {11'b0, table_image[lines[index]][20:0] ^ 21'(32'h0A5A5 * (index + 1))};
      bridge_access(1'b1, table_address(lines[index]), pattern | 32'hFFE0_0000, data);
    end
    bridge_access(1'b1, PARITY_ERRORS, 32'h0000_5A5A, data);
    foreach (lines[index]) begin
      pattern = {11'b0, table_image[lines[index]][20:0] ^ 21'(32'h0A5A5 * (index + 1))};
      bridge_access(1'b0, table_address(lines[index]), 32'h0, data);
      if (data !== pattern)
        fail($sformatf("bridge: word %h read %h, %h written", table_address(lines[index]), data, pattern));
    end
    bridge_access(1'b0, PARITY_ERRORS, 32'h0, data);
    if (data !== 32'h0000_5A5A)
      fail($sformatf("bridge: PARITY_ERRORS read %h, 00005a5a written", data));

    foreach (lines[index])
      bridge_access(1'b1, table_address(lines[index]), table_image[lines[index]], data);
    bridge_access(1'b1, PARITY_ERRORS, 32'h0, data);
    foreach (lines[index]) begin
      bridge_access(1'b0, table_address(lines[index]), 32'h0, data);
      if (data !== {11'b0, table_image[lines[index]][20:0]})
        fail($sformatf("bridge: word %h read %h after the restore", table_address(lines[index]), data));
    end
    reg_req = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Parity
  // --------------------------------------------------------------------------

  localparam int PLANTED_INDEX = 50;

  task automatic plant_parity_errors(input bit bad);
    logic [31:0] flip = {11'b0, bad, 20'b0};
    reg_write_word(RECIP_TABLE + 14'(PLANTED_INDEX), table_image[PLANTED_INDEX] ^ flip);
    reg_write_word(ROOT_TABLE + 14'(PLANTED_INDEX), table_image[256 + PLANTED_INDEX] ^ flip);
    reg_write_word(ROOT_TABLE + 14'(256 + PLANTED_INDEX), table_image[512 + PLANTED_INDEX] ^ flip);
  endtask

  task automatic test_parity();
    int half;
    int planted;
    logic [31:0] data;
    load_vectors("parity.vec");
    half = vector_count / 2;
    reg_write_word(PARITY_ERRORS, 32'h0);

    // busy flag while a decimal128 square root runs
    issue_vector(half - 4);
    reg_expect(STATUS, 32'h1, "STATUS.BUSY during an operation");
    wait_idle();
    reg_expect(STATUS, 32'h0, "STATUS.BUSY after the result");

    // ENABLE cleared under a running operation still returns its result
    begin
      int results_before = results;
      issue_vector(half - 4);
      reg_write_word(CONTROL, 32'h0);
      wait_idle();
      if (results != results_before + 1)
        fail("result lost when CONTROL.ENABLE was cleared during the operation");
      wait_core_edges(8);
      enable_unit();
    end

    // clean table, then a bad parity bit in word 50 of each table
    run_vectors(0, half, 2);
    plant_parity_errors(1'b1);
    reg_expect(RECIP_TABLE + 14'(PLANTED_INDEX),
               {11'b0, table_image[PLANTED_INDEX][20:0] ^ 21'h100000}, "planted word");
    run_vectors(half, half, 2);
    planted = 0;
    for (int index = half; index < vector_count; index++)
      planted += vectors[index].table_error[0];
    reg_expect(PARITY_ERRORS, 32'(planted), "PARITY_ERRORS after the planted errors");

    // saturation
    reg_write_word(PARITY_ERRORS, 32'h0000_FFFE);
    run_vectors(half, 2, 0);
    reg_expect(PARITY_ERRORS, 32'h0000_FFFF, "PARITY_ERRORS saturated");

    // a counter write is not disturbed by other accesses
    reg_write_word(PARITY_ERRORS, 32'h0000_0003);
    reg_access(1'b0, ID, 32'h0, data);
    reg_expect(PARITY_ERRORS, 32'h0000_0003, "PARITY_ERRORS after a write");

    // repaired table
    plant_parity_errors(1'b0);
    run_vectors(0, half, 1);
    reg_expect(PARITY_ERRORS, 32'h0000_0003, "PARITY_ERRORS with the table repaired");
    read_back_tables(1);
  endtask

  // --------------------------------------------------------------------------
  // Back-to-back issue and workload
  // --------------------------------------------------------------------------

  // issue_valid stays high from one operation to the next, so every
  // transfer happens at the first edge at which issue_ready is high.
  task automatic test_workload();
    load_vectors("workload.vec");
    hold_valid = 1'b1;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    run_vectors(0, vector_count, 0);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    load_vectors("specials.vec");
    run_vectors(0, 64, 0);
    run_vectors(304, 64, 0);
    hold_valid = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Test mode
  // --------------------------------------------------------------------------

  // A read of ID is under way when a one-cycle register reset arrives. The
  // requester then either drops reg_req or asks for PARITY_ERRORS in the
  // first cycle after the reset, which must return that register alone.
  task automatic reset_under_request(input bit move_on, input logic [31:0] counter);
    int acks_before;
    int waited = 0;
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = ID;
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    acks_before = acks;
    if (move_on) begin
      reg_addr = PARITY_ERRORS;
      forever begin
        @(reg_sample);
        if (reg_ack === 1'b1)
          break;
        waited++;
        if (waited > REG_TIMEOUT) begin
          fail("no reg_ack for the request made after a test-mode register reset");
          break;
        end
      end
      if (reg_ack === 1'b1 && reg_rdata !== counter)
        fail($sformatf("read of PARITY_ERRORS after a test-mode register reset returned %h, expected %h",
                       reg_rdata, counter));
      @(negedge reg_clk);
    end
    reg_req = 1'b0;
    repeat (40)
      @(negedge reg_clk);
    if (acks != acks_before + int'(move_on))
      fail($sformatf("%0d acknowledges after a test-mode register reset, %0d expected",
                     acks - acks_before, int'(move_on)));
  endtask

  // The resets bypass their synchronizers, so each domain is in reset
  // exactly while its pin is low.
  task automatic test_test_mode();
    load_vectors("specials.vec");
    run_vectors(0, 24, 1);

    reg_write_word(PARITY_ERRORS, 32'h0000_0777);
    reset_under_request(1'b1, 32'h0000_0777);
    reset_under_request(1'b0, 32'h0000_0777);
    reset_under_request(1'b1, 32'h0000_0777);
    reg_expect(CONTROL, 32'h1, "CONTROL after test-mode register resets");

    issue_vector(24);
    rst_n = 1'b0;
    fork
      release_core_reset();
      expect_core_reset_state();
    join
    enable_unit();
    run_vectors(25, 24, 1);
  endtask

  // --------------------------------------------------------------------------
  // Overlapping resets
  // --------------------------------------------------------------------------

  localparam logic [13:0] OVERLAP_FIRST_WORD  = RECIP_TABLE + 14'd5;
  localparam logic [13:0] OVERLAP_SECOND_WORD = ROOT_TABLE + 14'd7;
  localparam logic [13:0] OVERLAP_THIRD_WORD  = ROOT_TABLE + 14'd300;

  // PARITY_ERRORS stays zero in this run, because no operation meets a bad
  // table word.
  function automatic logic [31:0] overlap_value(input logic [13:0] address);
    case (address)
      ID:                  return ID_VALUE;
      PARITY_ERRORS:       return 32'h0;
      OVERLAP_FIRST_WORD:  return {11'b0, table_image[5][20:0]};
      OVERLAP_SECOND_WORD: return {11'b0, table_image[256 + 7][20:0]};
      OVERLAP_THIRD_WORD:  return {11'b0, table_image[256 + 300][20:0]};
      default:             return 32'hXXXX_XXXX;
    endcase
  endfunction

  int overlap_trials;
  int overlap_failures;

  task automatic overlap_wait_ack(input string trial, input string what);
    int waited = 0;
    do begin
      @(reg_sample);
      waited++;
    end while (reg_ack !== 1'b1 && waited <= REG_TIMEOUT);
    if (reg_ack !== 1'b1)
      fail($sformatf("reset_overlap, %s: no reg_ack within %0d cycles for %s", trial, REG_TIMEOUT, what));
  endtask

  // A first read is raised, and a reg_rst_n pulse puts the register-domain
  // reset on the edge lead_edges cycles after the read starts. A rst_n pulse
  // comes skew_ps from that edge. The requester keeps reg_req high, moves to
  // the second address in the first cycle after the reset and, after its
  // reg_ack, to a third one. Each reg_ack must carry the data of the address
  // then on the pins, and each of the last two requests gets exactly one.
  task automatic overlap_trial(input int lead_edges, input int skew_ps, input logic [13:0] first,
                               input logic [13:0] second);
    int    period_ps       = int'(reg_period_ns * 1000.0);
    int    core_at_ps      = (lead_edges + 3) * period_ps + skew_ps;
    int    second_acks     = 0;
    int    third_acks      = 0;
    int    failures_before = failures;
    bit    done            = 1'b0;
    string trial = $sformatf("read of %h, reset edge %0d cycles after it starts, rst_n %0d ps from that edge, then %h",
                             first, lead_edges, skew_ps, second);
    overlap_trials++;
    @(posedge reg_clk);
    fork
      begin
        #(core_at_ps / 1000.0);
        rst_n = 1'b0;
        #0.3;
        rst_n = 1'b1;
      end

      // Fall and rise both lie inside one reg_clk period, which gives the
      // shortest synchronous reset, two edges long.
      begin
        #(lead_edges * period_ps / 1000.0 + offset_ns(0.1, reg_period_ns));
        reg_rst_n = 1'b0;
        #(offset_ns(0.3, reg_period_ns));
        reg_rst_n = 1'b1;
      end

      begin
        repeat (3)
          @(negedge reg_clk);
        reg_req   = 1'b1;
        reg_write = 1'b0;
        reg_addr  = first;
        repeat (lead_edges + 2)
          @(negedge reg_clk);
        reg_addr = second;
        overlap_wait_ack(trial, "the request in the first cycle after the reset");
        @(negedge reg_clk);
        reg_addr = OVERLAP_THIRD_WORD;
        overlap_wait_ack(trial, "the request after it");
        @(negedge reg_clk);
        reg_req  = 1'b0;
        reg_addr = 14'($urandom());
        repeat (12)
          @(negedge reg_clk);
        done = 1'b1;
      end

      // reg_ack checker
      while (!done) begin
        @(reg_sample);
        if (reg_ack === 1'b1) begin
          if (reg_rdata !== overlap_value(reg_addr))
            fail($sformatf("reset_overlap, %s: read of %h returned %h, expected %h",
                           trial, reg_addr, reg_rdata, overlap_value(reg_addr)));
          if (reg_addr == second)
            second_acks++;
          if (reg_addr == OVERLAP_THIRD_WORD)
            third_acks++;
        end
      end
    join

    if (second_acks != 1 || third_acks != 1)
      fail($sformatf("reset_overlap, %s: %0d and %0d acknowledges for the two requests after the reset, 1 and 1 expected",
                     trial, second_acks, third_acks));
    if (failures != failures_before)
      overlap_failures++;
  endtask

  // The reset edge falls 1 to 4 cycles after the read starts, and rst_n is
  // swept from a period plus 8 ns before that edge to a period plus 1 ns
  // after it. That takes the re-run read and its acknowledge across both
  // edges of the synchronous reset. The step and the first point of the
  // grid can be set with +overlap_step_ps and +overlap_first_ps.
  task automatic test_reset_overlap();
    int period_ps = int'(reg_period_ns * 1000.0);
    int step_ps;
    int first_ps;
    logic [13:0] firsts[2]  = '{ID, OVERLAP_FIRST_WORD};
    logic [13:0] seconds[2] = '{PARITY_ERRORS, OVERLAP_SECOND_WORD};
    if (!$value$plusargs("overlap_step_ps=%d", step_ps))
      step_ps = 100;
    if (!$value$plusargs("overlap_first_ps=%d", first_ps))
      first_ps = 0;
    overlap_trials   = 0;
    overlap_failures = 0;

    for (int lead_edges = 1; lead_edges <= 4; lead_edges++)
      for (int skew_ps = first_ps - period_ps - 8000; skew_ps <= period_ps + 1000; skew_ps += step_ps)
        foreach (firsts[pair])
          if ((lead_edges + 3) * period_ps + skew_ps >= 0)
            overlap_trial(lead_edges, skew_ps, firsts[pair], seconds[pair]);
    $display("reset_overlap: %0d trials, %0d failed", overlap_trials, overlap_failures);

    enable_unit();
    load_vectors("random.vec");
    run_vectors(0, 8, 1);
  endtask

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------

  task automatic finish_run();
    $display("transfers %0d, results %0d, killed %0d, dropped by reset %0d, register accesses %0d",
             transfers, results, drops, reset_drops, acks);
    $display("longest latency: divide %0d and %0d, square root %0d and %0d (decimal64 and decimal128)",
             max_latency[0][0], max_latency[0][1], max_latency[1][0], max_latency[1][1]);
    if (div128_results > 0)
      $display("FIGURE div128_cycles %0d", max_div128_latency);
    if (failures == 0 && transfers > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic watchdog();
    forever begin
      @(negedge clk);
      if (edge_number - last_progress_edge > STALL_LIMIT) begin
        fail($sformatf("watchdog: no progress for %0d cycles", STALL_LIMIT));
        finish_run();
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin : main
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "random";
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.851;
    if (!$value$plusargs("reg_period_ns=%f", reg_period_ns))
      reg_period_ns = 10.0;

    // pins and bench state
    clk              = 1'b0;
    reg_clk          = 1'b0;
    kill             = 1'b0;
    reg_req          = 1'b0;
    reg_write        = 1'b0;
    reg_addr         = '0;
    reg_wdata        = '0;
    scan_en          = 1'b0;
    test_mode        = 1'b0;
    scan_in          = '0;
    park_issue_pins();
    failures           = 0;
    edge_number        = 0;
    core_checking      = 1'b0;
    core_low_edges     = 0;
    outputs_cleared    = 1'b0;
    enable_state       = DISABLED;
    last_progress_edge = 0;
    expect_valid       = 1'b0;
    expect_kill_edge   = -1;
    transfers          = 0;
    results            = 0;
    drops              = 0;
    reset_drops        = 0;
    last_transfer_edge = 0;
    last_latency       = 0;
    max_div128_latency = 0;
    div128_results     = 0;
    max_latency        = '{'{0, 0}, '{0, 0}};
    ready_deadline     = -1;
    ready_seen         = 1'b0;
    reg_checking       = 1'b0;
    reg_low_edges      = 0;
    previous_ack       = 1'b0;
    core_fall_time     = 0;
    core_rise_time     = 0;
    acks               = 0;
    hold_request       = 1'b0;
    hold_valid         = 1'b0;
    tag_counter        = 0;
    $display("test %s, clk %0.3f ns, reg_clk %0.3f ns", test, clk_period_ns, reg_period_ns);

    fork
      run_core_clock();
      run_reg_clock();
      watchdog();
    join_none

    load_table_image();
    test_mode = test == "test_mode";
    power_on_reset();

    // Test mode runs specials only, which read no table.
    if (test_mode)
      enable_unit();
    else
      firmware_start(37);

    case (test)
      "specials": begin
        run_file("specials.vec", 1);
        run_file("exceptions.vec", 1);
      end
      "random": begin
        run_file("random.vec", 2);
        run_file("review.vec", 2);
      end
      "kill":          test_kill();
      "core_reset":    test_core_reset();
      "reg_reset":     test_reg_reset();
      "registers":     test_registers();
      "parity":        test_parity();
      "workload":      test_workload();
      "test_mode":     test_test_mode();
      "reset_overlap": test_reset_overlap();
      default:         fail($sformatf("unknown test %s", test));
    endcase

    wait_idle();
    wait_core_edges(8);
    finish_run();
  end

endmodule
