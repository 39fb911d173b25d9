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
  // fifth edge after the fall.
  localparam int CLEAR_EDGES    = 5;
  localparam int LEAVE_EDGES    = 5;
  localparam int DIV128_BOUND   = 90;
  localparam int REG_TIMEOUT    = 100;
  localparam int RELINK_CLK     = 30;
  localparam int RELINK_REG_CLK = 16;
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

  // reg_clk phase
  // The first reg_clk rise lags the first clk rise by reg_phase_ps. It comes
  // from +reg_phase_ps, or else is drawn from the run's plusargs and seed, so
  // that the runs meet the clocks at different phases. Equal periods keep one
  // phase for the whole run, so tests with quiet points between trials move
  // it with shift_reg_phase, which stretches one low phase of reg_clk.
  int reg_phase_ps;
  int reg_stretch_ps;

  function automatic int text_hash(input string text);
    logic [31:0] hash = 32'd5381;
    foreach (text[index])
      hash = hash * 33 + 32'(text[index]);
    return int'(hash[30:0]);
  endfunction

  task automatic draw_reg_phase(input string test);
    int clk_ps = int'(clk_period_ns * 1000.0);
    if (!$value$plusargs("reg_phase_ps=%d", reg_phase_ps))
      reg_phase_ps = int'((32'(text_hash($sformatf("%s %0.3f", test, reg_period_ns))) ^ $urandom()) %
                          32'(clk_ps));
    reg_stretch_ps = 0;
  endtask

  task automatic run_reg_clock();
    int period_ps = int'(reg_period_ns * 1000.0);
    int high_ps   = period_ps / 2;
    int low_ps;

    #(reg_phase_ps / 1000.0);
    forever begin
      low_ps = period_ps - high_ps - 1 + reg_stretch_ps;
      reg_stretch_ps = 0;
      #(low_ps / 1000.0);
      -> reg_sample;
      #0.001 reg_clk = 1'b1;
      #(high_ps / 1000.0) reg_clk = 1'b0;
    end
  endtask

  // Returns at the first reg_clk rise after the stretched low phase.
  task automatic shift_reg_phase(input int shift_ps);
    @(posedge reg_clk);
    reg_stretch_ps = shift_ps;
    @(posedge reg_clk);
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
  realtime core_strobe_time;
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

  // core reset span, from the rst_n fall to the edge that leaves reset
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  bit      core_reset_pending;
  realtime core_fall_time;
  realtime core_rise_time;
  longint  core_fall_edge;
  longint  core_leave_first;
  longint  core_leave_last;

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

  // Core reset span (Interface, section Resets)
  // Outside test_mode the core domain is in reset from the fall of rst_n,
  // also when no clk edge samples the pin low, until the fourth edge after
  // the pin rises, or the fifth when it rises close to an edge. A rise
  // between a strobe and its edge may already count that edge. In test_mode
  // the domain is in reset while the pin is low.
  always @(negedge rst_n)
    if (!test_mode) begin
      if (!core_reset_pending) begin
        core_reset_pending = 1'b1;
        core_fall_edge     = edge_number;
      end
      core_leave_first = NEVER;
      core_leave_last  = NEVER;
      if (enable_state != CHANGING)
        enable_state = DISABLED;
    end

  always @(posedge rst_n)
    if (!test_mode && core_reset_pending) begin
      core_leave_first = edge_number + LEAVE_EDGES - 1 -
                         longint'($realtime - core_strobe_time < 0.0015);
      core_leave_last  = edge_number + LEAVE_EDGES;
    end

  // The domain is surely in reset in the cycle that follows the given edge.
  function automatic bit core_surely_in_reset(input longint cycle);
    if (test_mode)
      return rst_n !== 1'b1;
    return core_reset_pending && (rst_n !== 1'b1 || cycle < core_leave_first);
  endfunction

  // cycle that the current time step belongs to, counted by its edge
  function automatic longint core_cycle();
    return edge_number - longint'($realtime - core_strobe_time < 0.0005);
  endfunction

  // issue_ready between edges
  // Sampled 1 ps after each change, once the nonblocking updates of the time
  // step have settled, since a reset flop drives it through a gate.
  always @(rst_n or issue_ready) begin : core_reset_ready
    #0.001;
    if (core_checking && issue_ready !== 1'b0 && core_surely_in_reset(core_cycle()))
      fail($sformatf("issue_ready %b between edges while the core domain is in reset (rst_n %b, fell after edge %0d)",
                     issue_ready, rst_n, core_fall_edge));
  end

  always @(core_sample) begin : core_monitor
    bit result_now;
    bit in_reset_window;
    bit reset_effect;
    edge_number++;
    core_strobe_time = $realtime;

    // reset bookkeeping
    if (test_mode) begin
      if (rst_n !== 1'b1) begin
        core_low_edges++;
        if (core_low_edges == 1 && enable_state != CHANGING)
          enable_state = DISABLED;
      end else begin
        core_low_edges = 0;
      end
      reset_effect    = core_low_edges >= CLEAR_EDGES;
      in_reset_window = core_low_edges > 0 && !reset_effect;
    end else begin
      // a fall that the always block above missed, as at power-on
      if (rst_n !== 1'b1 && !core_reset_pending) begin
        core_reset_pending = 1'b1;
        core_fall_edge     = edge_number - 1;
        core_leave_first   = NEVER;
        core_leave_last    = NEVER;
        if (enable_state != CHANGING)
          enable_state = DISABLED;
      end
      // a rise whose posedge event the simulator dropped, counted from the
      // strobe before as a rise close to its edge, as for reg_rst_n
      if (rst_n === 1'b1 && core_reset_pending && core_leave_last == NEVER) begin
        core_leave_first = edge_number - 1 + LEAVE_EDGES - 2;
        core_leave_last  = edge_number - 1 + LEAVE_EDGES;
        core_rise_time   = $realtime;
      end
      reset_effect    = core_reset_pending && edge_number >= core_fall_edge + CLEAR_EDGES;
      in_reset_window = core_reset_pending && !reset_effect;
    end
    if (reset_effect) begin
      core_checking   = 1'b1;
      outputs_cleared = 1'b1;

      // Operation dropped by the reset. One transferred after the fall is
      // kept, so that a transfer the reset swallowed shows as a lost result.
      if (expect_valid && (test_mode || expect_issue_edge <= core_fall_edge)) begin
        expect_valid = 1'b0;
        reset_drops++;
      end
    end
    if (core_reset_pending && reset_effect && rst_n === 1'b1 && edge_number > core_leave_last)
      core_reset_pending = 1'b0;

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
        else if (core_surely_in_reset(edge_number - 1))
          fail($sformatf("edge %0d: issue_ready high while the core domain is in reset (rst_n fell after edge %0d, leaves reset at edge %0d at the earliest)",
                         edge_number, core_fall_edge, core_leave_first));
        if (expect_valid || result_now)
          fail($sformatf("edge %0d: issue_ready high while %s is in flight", edge_number, expect_label));
        if (enable_state == DISABLED)
          fail($sformatf("edge %0d: issue_ready high while CONTROL.ENABLE is clear", edge_number));
      end
      if (ready_deadline >= 0 && edge_number >= ready_deadline) begin
        if (!ready_seen && rst_n === 1'b1 && !(core_reset_pending || core_fall_edge >= ready_deadline - KILL_READY))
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
        if (expect_valid)
          fail($sformatf("edge %0d: %s transferred while %s from edge %0d has returned no result",
                         edge_number, drive_label, expect_label, expect_issue_edge));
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
  realtime reg_rise_time;
  int      acks;
  longint  last_ack_edge;
  longint  core_fall_reg_edge;
  logic    previous_req;
  bit      request_at_fall;

  always @(negedge rst_n) core_fall_time = $realtime;
  always @(posedge rst_n) core_rise_time = $realtime;
  always @(posedge reg_rst_n) reg_rise_time = $realtime;

  // register reset span, from the reg_rst_n fall to the edge that leaves reset
  longint  reg_edge_number   = 0;
  realtime reg_strobe_time   = 0;
  bit      reg_reset_pending = 1'b0;
  longint  reg_fall_edge     = -1;
  longint  reg_leave_first   = NEVER;
  longint  reg_leave_last    = NEVER;

  always @(negedge rst_n) core_fall_reg_edge = reg_edge_number;
  always @(negedge reg_rst_n) request_at_fall = previous_req === 1'b1 || reg_req === 1'b1;

  // Register reset span (Interface, section Resets)
  // Counted as for the core domain, in reg_clk edges. Outside test_mode the
  // domain is in reset from the fall of reg_rst_n, also when no reg_clk edge
  // samples the pin low, until the fourth edge after the rise, or the fifth
  // when it rises close to an edge. In test_mode the domain is in reset
  // while the pin is low.
  always @(negedge reg_rst_n)
    if (!test_mode) begin
      if (!reg_reset_pending) begin
        reg_reset_pending = 1'b1;
        reg_fall_edge     = reg_edge_number;
      end
      reg_leave_first = NEVER;
      reg_leave_last  = NEVER;
    end

  always @(posedge reg_rst_n)
    if (!test_mode && reg_reset_pending) begin
      reg_leave_first = reg_edge_number + LEAVE_EDGES - 1 -
                        longint'($realtime - reg_strobe_time < 0.0015);
      reg_leave_last  = reg_edge_number + LEAVE_EDGES;
    end

  // The register domain is surely in reset in the cycle after the given edge.
  function automatic bit reg_surely_in_reset(input longint cycle);
    if (test_mode)
      return reg_rst_n !== 1'b1;
    return reg_reset_pending && (reg_rst_n !== 1'b1 || cycle < reg_leave_first);
  endfunction

  // The register domain sees a fall of reg_rst_n at the edge at which its
  // synchronous reset takes effect, the third edge after the fall or the
  // fourth when the fall is close to an edge, and from that edge until it
  // leaves reset no reg_ack rises (Interface, section Resets). The fourth
  // edge after a fall that follows strobe N is edge N + 4 at the latest. In
  // test_mode the domain is in reset while the pin is low.
  function automatic bit reg_surely_sees_reset(input longint cycle);
    if (test_mode)
      return reg_rst_n !== 1'b1;
    return reg_surely_in_reset(cycle) && cycle >= reg_fall_edge + 4;
  endfunction

  // An acknowledge set before the register domain has seen the reset of a
  // request that the requester withdrew when reg_rst_n fell. It completes
  // nothing, and the access may or may not have been performed.
  function automatic bit reg_ack_may_be_withdrawn();
    return !test_mode && reg_reset_pending && request_at_fall && reg_edge_number <= reg_fall_edge + 4;
  endfunction

  function automatic longint reg_cycle();
    return reg_edge_number - longint'($realtime - reg_strobe_time < 0.0005);
  endfunction

  // The register domain sees a fall of rst_n at the first reg_clk edge after
  // it, or the second when the fall is close to an edge, and no reg_ack rises
  // from that edge until the core has left reset and the port has re-linked
  // (Interface, section Resets). A reg_ack sampled at a strobe was set at the
  // edge before it, and the second edge after a fall that follows strobe N is
  // edge N + 2 at the latest. That holds for a pulse shorter than the
  // synchronizers as well, so the window after the fall is kept when rst_n
  // has already risen. In test_mode the synchronizers are bypassed and no
  // reg_ack may come while rst_n is low. A fall in the time step of the
  // strobe itself is not counted.
  function automatic bit core_blocks_ack();
    bit seen = core_fall_time < $realtime && reg_edge_number - 1 >= core_fall_reg_edge + 2;
    if (test_mode)
      return rst_n !== 1'b1 && core_fall_time < $realtime;
    if (rst_n !== 1'b1)
      return seen;
    return seen && core_rise_time > core_fall_time && $realtime - core_rise_time < 4 * clk_period_ns;
  endfunction

  // A reg_ack sampled within two reg_clk edges of a fall of rst_n was set
  // before the register domain saw that fall, for an access that the core
  // performed before it. The core reset then clears what it wrote, also when
  // a short pulse has already let the core leave reset.
  function automatic bit ack_before_core_fall();
    return !test_mode && core_fall_time > 0 && core_fall_time < $realtime &&
           reg_edge_number <= core_fall_reg_edge + 2;
  endfunction

  always @(reg_sample) begin : reg_monitor
    reg_edge_number++;
    reg_strobe_time = $realtime;
    // After power-up reg_ack and reg_rdata are unknown until the register
    // domain's synchronous reset has taken effect, at the fourth edge with
    // reg_rst_n low at the latest, so checking starts at the fifth.
    if (reg_rst_n !== 1'b1) begin
      reg_low_edges++;
      if (reg_low_edges >= 5)
        reg_checking = 1'b1;
    end else begin
      reg_low_edges = 0;
    end

    // a fall that the always block above missed, as at power-on
    if (!test_mode && reg_rst_n !== 1'b1 && !reg_reset_pending) begin
      reg_reset_pending = 1'b1;
      reg_fall_edge     = reg_edge_number - 1;
      reg_leave_first   = NEVER;
      reg_leave_last    = NEVER;
    end
    // a rise whose posedge event the simulator dropped, which Verilator can
    // do for a pin driven just after a reg_clk edge: counted from the strobe
    // before, as a rise close to its edge
    if (!test_mode && reg_reset_pending && reg_rst_n === 1'b1 && reg_leave_last == NEVER) begin
      reg_leave_first = reg_edge_number - 1 + LEAVE_EDGES - 2;
      reg_leave_last  = reg_edge_number - 1 + LEAVE_EDGES;
      reg_rise_time   = $realtime;
    end
    if (reg_reset_pending && reg_rst_n === 1'b1 && reg_edge_number > reg_leave_last)
      reg_reset_pending = 1'b0;

    if (reg_checking) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail($sformatf("reg_ack is %b", reg_ack));
      if (reg_ack === 1'b1) begin
        acks++;
        last_ack_edge = reg_edge_number;
        last_progress_edge = edge_number;
        if (reg_req !== 1'b1 && !reg_ack_may_be_withdrawn())
          fail("reg_ack without a request");
        if (previous_ack === 1'b1)
          fail("reg_ack high for two cycles");
        if (reg_surely_sees_reset(reg_edge_number - 1))
          fail($sformatf("reg_clk edge %0d: reg_ack high after the register domain has seen its reset (reg_rst_n fell after edge %0d, leaves reset at edge %0d at the earliest)",
                         reg_edge_number, reg_fall_edge, reg_leave_first));
        if (core_blocks_ack())
          fail($sformatf("reg_clk edge %0d: reg_ack high after the register domain has seen the core reset (rst_n fell after edge %0d)",
                         reg_edge_number, core_fall_reg_edge));
        if (reg_write === 1'b1 && reg_rdata !== '0)
          fail($sformatf("write to %h returned data %h", reg_addr, reg_rdata));
      end else if (reg_rdata !== '0) begin
        fail($sformatf("reg_rdata is %h outside a reg_ack cycle", reg_rdata));
      end
    end
    previous_ack = reg_ack;
    previous_req = reg_req;
  end

  // Outside test_mode reg_ack and reg_rdata come from registers of reg_clk
  // alone, so a reset pin changes them only at reg_clk edges, whatever its
  // phase (Interface, section Resets). Each rising edge comes 1 ps after its
  // strobe, so every change is checked against the time of the last strobe,
  // once the register domain's reset has acted.
  always @(reg_ack or reg_rdata) begin : reg_outputs_at_edges
    realtime since_strobe;
    since_strobe = $realtime - reg_strobe_time;
    #0.001;
    if (!test_mode && reg_checking && (since_strobe < 0.0005 || since_strobe > 0.0015))
      fail($sformatf("reg_ack %b and reg_rdata %h changed between reg_clk edges, %0.3f ns after a strobe (rst_n %b, reg_rst_n %b)",
                     reg_ack, reg_rdata, since_strobe, rst_n, reg_rst_n));
  end

  // In test_mode either reset pin holds reg_ack and reg_rdata at zero while
  // it is low, between edges too, so they are checked 1 ps after every change
  // of the four, once the nonblocking updates of the time step have settled.
  always @(rst_n or reg_rst_n or reg_ack or reg_rdata) begin : reg_reset_outputs
    #0.001;
    if (test_mode && (reg_ack !== 1'b0 || reg_rdata !== '0) && (rst_n === 1'b0 || reg_rst_n === 1'b0))
      fail($sformatf("reg_ack %b and reg_rdata %h while a reset pin is low in test_mode (rst_n %b, reg_rst_n %b)",
                     reg_ack, reg_rdata, rst_n, reg_rst_n));
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  // A requester waits the longer of REG_TIMEOUT reg_clk cycles and the
  // re-link bound of RELINK_CLK clk plus RELINK_REG_CLK reg_clk cycles. The
  // wait starts with the request and starts again when the later domain leaves
  // reset, taken as LEAVE_EDGES edges of its clock after its pin rises. No
  // limit runs while either pin is low.
  function automatic real reg_ack_limit_ns();
    real cycles = REG_TIMEOUT * reg_period_ns;
    real relink = RELINK_CLK * clk_period_ns + RELINK_REG_CLK * reg_period_ns;
    return cycles > relink ? cycles : relink;
  endfunction

  function automatic bit reg_ack_overdue(input realtime request_time);
    realtime start      = request_time;
    realtime core_leave = core_rise_time + LEAVE_EDGES * clk_period_ns;
    realtime reg_leave  = reg_rise_time + LEAVE_EDGES * reg_period_ns;
    if (rst_n !== 1'b1 || reg_rst_n !== 1'b1)
      return 1'b0;
    if (core_leave > start)
      start = core_leave;
    if (reg_leave > start)
      start = reg_leave;
    return $realtime - start > reg_ack_limit_ns();
  endfunction

  function automatic string reg_ack_late();
    return $sformatf("no reg_ack within %0.3f ns of the request or of both domains leaving reset",
                     reg_ack_limit_ns());
  endfunction

  // With hold_request set the requester keeps reg_req high from one access to
  // the next and only changes the address and data, as a bus bridge does.
  bit hold_request;

  task automatic reg_access(input bit write, input logic [13:0] address,
                            input logic [31:0] data, output logic [31:0] read_data);
    realtime request_time;
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = write ? data : $urandom();
    request_time = $realtime;
    if (write && address == CONTROL)
      enable_state = CHANGING;
    forever begin
      @(reg_sample);
      if (reg_ack === 1'b1)
        break;
      if (reg_ack_overdue(request_time)) begin
        fail($sformatf("%s for %s of %h", reg_ack_late(), write ? "write" : "read", address));
        break;
      end
    end
    read_data = reg_rdata;

    // A write acknowledged inside a core reset, or within two reg_clk edges
    // of a fall of rst_n, was performed before it, and the reset clears
    // ENABLE.
    if (write && address == CONTROL)
      enable_state = data[0] && !core_surely_in_reset(edge_number) && !ack_before_core_fall() ? ENABLED : DISABLED;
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
    realtime request_time = $realtime;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = write ? data : $urandom();
    forever begin
      @(reg_sample);
      if (reg_ack === 1'b1)
        break;
      if (reg_ack_overdue(request_time)) begin
        fail($sformatf("bridge: %s for %s of %h", reg_ack_late(), write ? "write" : "read", address));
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
      int latency;
      issue_vector(16 + step);
      wait_idle();
      latency = last_latency;
      for (int before_result = -1; before_result <= 2; before_result++) begin
        longint issue_edge;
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

    // Issue at each cycle of a window after the reset
    // Every round follows a decimal128 divide and varies the reset length
    // and the issue cycle, so that a multiply still running from before the
    // reset would meet the first multiply of the new operation.
    for (int length = 0; length < 4; length++) begin
      for (int delay = 16; delay < 48; delay++) begin
        int results_before;
        issue_vector(0);
        wait_idle();
        results_before = results;
        rst_n = 1'b0;
        fork
          begin
            wait_core_edges(CLEAR_EDGES + 14 + length);
            rst_n = 1'b1;
          end
          begin
            wait_core_edges(2);
            enable_unit();
          end
          begin
            wait_core_edges(CLEAR_EDGES + 14 + length + delay);
            issue_vector(40 + delay % 16);
          end
        join
        wait_idle();
        if (results != results_before + 1)
          fail($sformatf("no result for the operation issued %0d cycles after a reset of %0d cycles",
                         delay, CLEAR_EDGES + 14 + length));
      end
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

    // reg_rst_n falls in the cycle of an acknowledge, which still completes
    // the read at the next edge with its data.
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
    test_short_reset();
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
    int      acks_before;
    realtime request_time;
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
      request_time = $realtime;
      forever begin
        @(reg_sample);
        if (reg_ack === 1'b1)
          break;
        if (reg_ack_overdue(request_time)) begin
          fail($sformatf("%s for the request made after a test-mode register reset", reg_ack_late()));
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

  // rst_n falls while a read of ID is under way, lead_cycles reg_clk cycles
  // after the request, and stays low for several cycles of both clocks. The
  // held request must be acknowledged once, after rst_n rises.
  task automatic core_reset_under_request(input int lead_cycles);
    int          acks_before = acks;
    logic [31:0] data;
    fork
      reg_access(1'b0, ID, 32'h0, data);
      begin
        repeat (lead_cycles + 1)
          @(negedge reg_clk);
        rst_n = 1'b0;
        repeat (6)
          @(negedge reg_clk);
        release_core_reset();
      end
    join
    if (acks != acks_before + 1)
      fail($sformatf("%0d acknowledges for a read held through a test-mode core reset %0d cycles after the request, 1 expected",
                     acks - acks_before, lead_cycles));
    if (data !== ID_VALUE)
      fail($sformatf("read of ID held through a test-mode core reset returned %h", data));
    enable_unit();
  endtask

  localparam logic [13:0] PULSE_FIRST_WORD = RECIP_TABLE + 14'd5;
  localparam logic [13:0] PULSE_LAST_WORD  = ROOT_TABLE + 14'd7;

  // A bridge reads a table word, ID and a second table word back to back.
  // rst_n pulses low in the clk cycle that starts after lead_edges reg_clk
  // edges into the table read, from 0.05 or 0.25 of the cycle for the minimum
  // width, so the pulse holds no clk edge. The core then keeps its state and may
  // finish the table read, while the register domain sees a core reset. Each
  // read must return its own word, once.
  task automatic bridge_across_core_pulse(input int lead_edges, input real fall_fraction);
    logic [13:0] addresses[3] = '{PULSE_FIRST_WORD, ID, PULSE_LAST_WORD};
    logic [31:0] expected[3]  = '{{11'b0, table_image[5][20:0]}, ID_VALUE,
                                  {11'b0, table_image[256 + 7][20:0]}};
    logic [31:0] data;
    int          acks_before = acks;
    @(posedge reg_clk);
    #0.020;
    fork
      begin
        foreach (addresses[index]) begin
          bridge_access(1'b0, addresses[index], 32'h0, data);
          if (data !== expected[index])
            fail($sformatf("bridge across a test-mode rst_n pulse %0d edges into the table read: read of %h returned %h, expected %h",
                           lead_edges, addresses[index], data, expected[index]));
        end
        reg_req = 1'b0;
      end
      begin
        repeat (lead_edges)
          @(posedge reg_clk);
        @(posedge clk);
        #(offset_ns(fall_fraction, clk_period_ns));
        rst_n = 1'b0;
        #(PULSE_MIN_NS);
        rst_n = 1'b1;
      end
    join
    repeat (20)
      @(negedge reg_clk);
    if (acks != acks_before + 3)
      fail($sformatf("bridge across a test-mode rst_n pulse %0d edges into the table read: %0d acknowledges for 3 reads",
                     lead_edges, acks - acks_before));
  endtask

  // An rst_n pulse of the minimum width that falls fall_fraction after a clk
  // edge and holds no edge. It resets nothing, and issue_ready is low only
  // while the pin is low, so it reads as before the fall once the pin rises.
  task automatic test_mode_core_pulse(input real fall_fraction, input string trial);
    logic    ready_before;
    realtime fall_time;
    longint  fall_edge;
    @(posedge clk);
    #(offset_ns(fall_fraction, clk_period_ns));
    ready_before = issue_ready;
    rst_n = 1'b0;
    fall_time = $realtime;
    fall_edge = edge_number;
    #(PULSE_MIN_NS);
    rst_n = 1'b1;
    count_pulse(0, fall_time, edge_number - fall_edge, core_strobe_time);
    if (edge_number != fall_edge || $realtime - core_strobe_time > -0.003 && $realtime - core_strobe_time < 0.003)
      fail($sformatf("test_mode short pulse, %s: the pulse meets a clk edge", trial));
    #0.001;
    if (issue_ready !== ready_before)
      fail($sformatf("test_mode short pulse, %s: issue_ready %b after the pulse, %b before it",
                     trial, issue_ready, ready_before));
  endtask

  // Operation in flight, falling in cycle r - before_result. The result is
  // returned and ENABLE stays set.
  task automatic test_mode_operation_trial(input real fall_fraction, input int before_result,
                                           input int latency);
    int     results_before;
    int     drops_before;
    int     failures_before = failures;
    longint issue_edge;
    string  trial = $sformatf("operation, rst_n low from edge 0 + %0.2f for %0.1f ns, falling in cycle r - %0d, reg_clk %0.3f ns",
                              fall_fraction, PULSE_MIN_NS, before_result, reg_period_ns);
    wait_idle();
    results_before = results;
    drops_before   = reset_drops;
    issue_vector(SHORT_VECTOR);
    issue_edge = last_transfer_edge;
    while (edge_number < issue_edge + latency - before_result - 1)
      @(negedge clk);
    test_mode_core_pulse(fall_fraction, trial);
    wait_idle();
    if (results != results_before + 1 || reset_drops != drops_before)
      fail($sformatf("test_mode short pulse, %s: %0d results and %0d drops, 1 and 0 expected",
                     trial, results - results_before, reset_drops - drops_before));
    short_trial_done(0, failures_before, trial);
  endtask

  // Issue with issue_valid raised a cycle before the fall (lead 1), in the
  // cycle of the fall ahead of it (lead 0) or just after it (lead -1). The
  // operation is transferred once, at the first edge that sees it, and
  // returns its result.
  task automatic test_mode_issue_trial(input real fall_fraction, input int lead);
    int    transfers_before;
    int    results_before;
    int    wait_cycles     = 0;
    int    failures_before = failures;
    string trial = $sformatf("issue, rst_n low from edge 0 + %0.2f for %0.1f ns, issue_valid lead %0d, reg_clk %0.3f ns",
                             fall_fraction, PULSE_MIN_NS, lead, reg_period_ns);
    wait_idle();
    while (issue_ready !== 1'b1)
      @(negedge clk);
    transfers_before = transfers;
    results_before   = results;
    fork
      test_mode_core_pulse(fall_fraction, trial);
      begin
        if (lead > 0) begin
          drive_operation(vectors[SHORT_VECTOR], "test_mode short pulse issue");
        end else if (lead == 0) begin
          @(posedge clk);
          #0.001;
          drive_operation(vectors[SHORT_VECTOR], "test_mode short pulse issue");
        end else begin
          @(negedge rst_n);
          #0.001;
          drive_operation(vectors[SHORT_VECTOR], "test_mode short pulse issue");
        end
      end
    join
    while (transfers == transfers_before && wait_cycles < SHORT_WAIT) begin
      @(negedge clk);
      wait_cycles++;
    end
    park_issue_pins();
    wait_idle();
    if (transfers != transfers_before + 1 || results != results_before + 1)
      fail($sformatf("test_mode short pulse, %s: %0d transfers and %0d results, 1 and 1 expected",
                     trial, transfers - transfers_before, results - results_before));
    short_trial_done(1, failures_before, trial);
  endtask

  // Pulses that no clock edge samples (Interface, section Resets). rst_n
  // pulses meet running operations and issues, reg_rst_n pulses are swept
  // over held register accesses. No register is reset.
  task automatic test_mode_short_pulses();
    real     fall_fractions[3] = '{0.05, 0.3, 0.4};
    int      before_results[4] = '{1, 2, 3, 4};
    int      leads[3]          = '{1, 0, -1};
    int      latency;
    realtime start_time        = $realtime;
    short_trials       = 0;
    short_failures     = 0;
    short_class_trials = '{0, 0, 0, 0, 0};
    short_edgeless     = '{0, 0};
    short_edge_rises   = '{0, 0};
    short_held_before_fall = 0;
    reg_write_word(PARITY_ERRORS, 32'h0000_05A5);
    wait_idle();
    issue_vector(SHORT_VECTOR);
    wait_idle();
    latency = last_latency;

    foreach (fall_fractions[pulse]) begin
      foreach (before_results[phase])
        test_mode_operation_trial(fall_fractions[pulse],
                                  before_results[phase] < latency ? before_results[phase] : latency - 1, latency);
      foreach (leads[lead])
        test_mode_issue_trial(fall_fractions[pulse], leads[lead]);
    end
    reg_expect(CONTROL, 32'h1, "CONTROL after test_mode short pulses");
    short_reg_sweep(1'b1);
    reg_expect(PARITY_ERRORS, 32'h0000_05A5, "PARITY_ERRORS after test_mode short pulses");
    reg_expect(CONTROL, 32'h1, "CONTROL after test_mode short register pulses");

    $display("test_mode short pulses: %0d trials, %0d failed (operation %0d, issue %0d, held register %0d), latency %0d, reg_clk %0.3f ns, %0.1f ns",
             short_trials, short_failures, short_class_trials[0], short_class_trials[1],
             short_class_trials[4], latency, reg_period_ns, $realtime - start_time);
    short_pulse_summary();
    if (short_edgeless[0] != short_class_trials[0] + short_class_trials[1] ||
        short_edgeless[1] != short_class_trials[4] || short_class_trials[4] == 0)
      fail("test_mode short pulses: a pulse held a clock edge, or no register trial ran");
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

    // core reset under a held request
    for (int lead = 1; lead <= 6; lead++)
      core_reset_under_request(lead);

    // rst_n pulse without a clk edge under a bridge
    reg_write_word(PULSE_FIRST_WORD, table_image[5]);
    reg_write_word(PULSE_LAST_WORD, table_image[256 + 7]);
    for (int lead = 0; lead < 4; lead++) begin
      bridge_across_core_pulse(lead, 0.05);
      bridge_across_core_pulse(lead, 0.25);
    end
    test_mode_short_pulses();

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

  // A long pulse spans this many edges of its own clock and 0.3 of a period
  // more, a short one lasts the 0.3 of a period alone.
  localparam int OVERLAP_CORE_LONG = CLEAR_EDGES + 2;
  localparam int OVERLAP_REG_LONG  = 3;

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

  function automatic int overlap_width_ps(input bit long_pulse, input int long_edges,
                                          input int period_ps);
    return (long_pulse ? long_edges * period_ps : 0) + 3 * period_ps / 10;
  endfunction

  // Offsets of the rst_n fall from the reg_rst_n fall. They run from rst_n
  // rising a period plus 2 ns before reg_rst_n falls to rst_n falling a period
  // plus eight clk cycles after the last edge of the register-domain reset.
  task automatic overlap_offsets(input int lead_edges, input bit core_long, input bit reg_long,
                                 output int first_ps, output int last_ps);
    int period_ps     = int'(reg_period_ns * 1000.0);
    int clk_ps        = int'(clk_period_ns * 1000.0);
    int reg_fall_ps   = lead_edges * period_ps + period_ps / 10;
    int reg_width_ps  = overlap_width_ps(reg_long, OVERLAP_REG_LONG, period_ps);
    int core_width_ps = overlap_width_ps(core_long, OVERLAP_CORE_LONG, clk_ps);
    int reset_end_ps  = ((reg_fall_ps + reg_width_ps) / period_ps + 4) * period_ps - reg_fall_ps;
    first_ps = -core_width_ps - period_ps - 2000;
    last_ps  = reset_end_ps + period_ps + 8 * clk_ps;
  endtask

  int overlap_trials;
  int overlap_failures;
  int overlap_core_first;
  int overlap_reg_first;
  int overlap_together;
  int overlap_core_short;
  int overlap_core_edgeless;
  int overlap_core_long;
  int overlap_reg_short;
  int overlap_reg_edgeless;
  int overlap_reg_long;
  int overlap_phase [4];

  // edges of each clock while its own reset pin is low
  int clk_edges_in_reset;
  int clk_rises_in_reset;
  int reg_clk_edges_in_reset;
  int reg_clk_rises_in_reset;

  always @(clk)
    if (rst_n === 1'b0) begin
      clk_edges_in_reset++;
      clk_rises_in_reset += int'(clk === 1'b1);
    end

  always @(reg_clk)
    if (reg_rst_n === 1'b0) begin
      reg_clk_edges_in_reset++;
      reg_clk_rises_in_reset += int'(reg_clk === 1'b1);
    end

  // phase of clk at each reg_rst_n fall, in quarters of its period
  realtime clk_rise_time;

  always @(posedge clk) clk_rise_time = $realtime;

  task automatic count_overlap_phase();
    int quarter = int'($floor(($realtime - clk_rise_time) * 4.0 / clk_period_ns));
    overlap_phase[quarter < 0 ? 0 : quarter > 3 ? 3 : quarter]++;
  endtask

  task automatic overlap_wait_ack(input string trial, input string what);
    realtime request_time = $realtime;
    do
      @(reg_sample);
    while (reg_ack !== 1'b1 && !reg_ack_overdue(request_time));
    if (reg_ack !== 1'b1)
      fail($sformatf("reset_overlap, %s: %s for %s", trial, reg_ack_late(), what));
  endtask

  // A first read is raised 2.5 cycles after the trial starts. reg_rst_n falls
  // 0.1 of a period after an edge, so that the register-domain reset begins
  // lead_edges cycles after the read starts, and rst_n falls delta_ps after
  // reg_rst_n (before it when negative). Either pulse is short or long. The
  // requester keeps reg_req high, moves to the second address in the first
  // cycle after the register-domain reset and, after its reg_ack, to a third
  // one. Each reg_ack must carry the data of the address then on the pins,
  // and each of the last two requests gets exactly one.
  task automatic overlap_trial(input int lead_edges, input bit core_long, input bit reg_long,
                               input int delta_ps, input logic [13:0] first,
                               input logic [13:0] second);
    int    period_ps       = int'(reg_period_ns * 1000.0);
    int    clk_ps          = int'(clk_period_ns * 1000.0);
    int    reg_fall_ps     = lead_edges * period_ps + period_ps / 10;
    int    reg_width_ps    = overlap_width_ps(reg_long, OVERLAP_REG_LONG, period_ps);
    int    core_width_ps   = overlap_width_ps(core_long, OVERLAP_CORE_LONG, clk_ps);
    int    core_fall_ps    = reg_fall_ps + delta_ps;
    int    early_edges     = core_fall_ps < 0 ? (period_ps - 1 - core_fall_ps) / period_ps : 0;
    int    base_ps         = early_edges * period_ps;
    int    move_edges      = (reg_fall_ps + reg_width_ps) / period_ps + 4;
    int    core_edges      = clk_edges_in_reset;
    int    core_rises      = clk_rises_in_reset;
    int    reg_edges       = reg_clk_edges_in_reset;
    int    reg_rises       = reg_clk_rises_in_reset;
    int    second_acks     = 0;
    int    third_acks      = 0;
    int    failures_before = failures;
    bit    done            = 1'b0;
    string trial           = $sformatf("read of %h then %h, reset edge %0d cycles after the read starts, reg_rst_n low %0d ps, rst_n low %0d ps falling %0d ps from reg_rst_n",
                                       first, second, lead_edges, reg_width_ps, core_width_ps, delta_ps);
    overlap_trials++;

    // Each trial moves reg_clk by 0.382 of a clk period, so that the grid
    // meets the clocks at phases spread over the clk cycle, also when the
    // two periods are equal.
    shift_reg_phase(int'(clk_period_ns * 382.0));
    fork
      begin
        #((base_ps + core_fall_ps) / 1000.0);
        rst_n = 1'b0;
        #(core_width_ps / 1000.0);
        rst_n = 1'b1;
      end

      begin
        #((base_ps + reg_fall_ps) / 1000.0);
        reg_rst_n = 1'b0;
        count_overlap_phase();
        #(reg_width_ps / 1000.0);
        reg_rst_n = 1'b1;
      end

      // The register-domain reset ends at the fourth edge after the release,
      // and the second address comes at the falling edge after it.
      begin
        repeat (early_edges + 3)
          @(negedge reg_clk);
        reg_req   = 1'b1;
        reg_write = 1'b0;
        reg_addr  = first;
        repeat (move_edges - 2)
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

    // grid tally
    if (core_fall_ps < reg_fall_ps)
      overlap_core_first++;
    if (core_fall_ps > reg_fall_ps)
      overlap_reg_first++;
    if (core_fall_ps < reg_fall_ps + reg_width_ps && reg_fall_ps < core_fall_ps + core_width_ps)
      overlap_together++;
    core_edges = clk_edges_in_reset - core_edges;
    core_rises = clk_rises_in_reset - core_rises;
    reg_edges  = reg_clk_edges_in_reset - reg_edges;
    reg_rises  = reg_clk_rises_in_reset - reg_rises;
    if (core_width_ps < clk_ps) begin
      overlap_core_short++;
      overlap_core_edgeless += int'(core_edges == 0);
    end
    if (reg_width_ps < period_ps) begin
      overlap_reg_short++;
      overlap_reg_edgeless += int'(reg_edges == 0);
    end
    overlap_core_long += int'(core_rises > 1);
    overlap_reg_long  += int'(reg_rises > 1);

    // a late rst_n must run out before the next trial
    while ($realtime - core_rise_time < (LEAVE_EDGES + 2) * clk_period_ns)
      @(negedge clk);
  endtask

  // Each trial places reg_rst_n at one of the leads and rst_n at one offset
  // from it, with a short or a long pulse on each pin. The leads run from 1
  // to 3 plus six clk cycles in reg_clk cycles, which takes the reset from
  // the start of the first read to its acknowledge. A trial lasts about 34
  // reg_clk and 20 clk cycles, and the run time follows the edges of both
  // clocks, so the default step is set for OVERLAP_BUDGET_EDGES in all. That
  // is 30 to 45 s at the RTL whatever the clocks. +overlap_step_ps and
  // +overlap_leads set the step and the last lead, and +overlap_first_ps
  // shifts every offset.
  localparam real OVERLAP_BUDGET_EDGES = 850_000.0;

  task automatic test_reset_overlap();
    int period_ps = int'(reg_period_ns * 1000.0);
    int clk_ps    = int'(clk_period_ns * 1000.0);
    int step_ps;
    int shift_ps;
    int last_lead;
    longint span_ps = 0;
    logic [13:0] firsts[2]  = '{ID, OVERLAP_FIRST_WORD};
    logic [13:0] seconds[2] = '{PARITY_ERRORS, OVERLAP_SECOND_WORD};
    if (!$value$plusargs("overlap_leads=%d", last_lead))
      last_lead = 3 + (6 * clk_ps + period_ps - 1) / period_ps;
    if (!$value$plusargs("overlap_first_ps=%d", shift_ps))
      shift_ps = 0;
    if (!$value$plusargs("overlap_step_ps=%d", step_ps)) begin
      real trial_edges = 34.0 * period_ps / clk_ps + 54.0 + 20.0 * clk_ps / period_ps;
      for (int lead_edges = 1; lead_edges <= last_lead; lead_edges++)
        for (int kinds = 0; kinds < 4; kinds++) begin
          int first_ps;
          int last_ps;
          overlap_offsets(lead_edges, kinds[1], kinds[0], first_ps, last_ps);
          span_ps += $size(firsts) * (last_ps - first_ps);
        end
      step_ps = 10 * int'($ceil(span_ps * trial_edges / OVERLAP_BUDGET_EDGES / 10.0));
      if (step_ps < 10)
        step_ps = 10;
    end
    $display("reset_overlap: leads 1 to %0d reg_clk cycles, rst_n offsets every %0d ps shifted by %0d ps",
             last_lead, step_ps, shift_ps);
    overlap_trials        = 0;
    overlap_failures      = 0;
    overlap_core_first    = 0;
    overlap_reg_first     = 0;
    overlap_together      = 0;
    overlap_core_short    = 0;
    overlap_core_edgeless = 0;
    overlap_core_long     = 0;
    overlap_reg_short     = 0;
    overlap_reg_edgeless  = 0;
    overlap_reg_long      = 0;
    overlap_phase         = '{0, 0, 0, 0};

    for (int lead_edges = 1; lead_edges <= last_lead; lead_edges++)
      for (int kinds = 0; kinds < 4; kinds++) begin
        int first_ps;
        int last_ps;
        overlap_offsets(lead_edges, kinds[1], kinds[0], first_ps, last_ps);
        for (int delta_ps = first_ps + shift_ps; delta_ps <= last_ps; delta_ps += step_ps)
          foreach (firsts[pair])
            overlap_trial(lead_edges, kinds[1], kinds[0], delta_ps, firsts[pair], seconds[pair]);
      end
    $display("reset_overlap: %0d trials, %0d failed", overlap_trials, overlap_failures);
    $display("reset_overlap: rst_n first in %0d, reg_rst_n first in %0d, both low together in %0d",
             overlap_core_first, overlap_reg_first, overlap_together);
    $display("reset_overlap: rst_n short in %0d (no clk edge in %0d), over two rising clk edges or more in %0d",
             overlap_core_short, overlap_core_edgeless, overlap_core_long);
    $display("reset_overlap: reg_rst_n short in %0d (no reg_clk edge in %0d), over two rising reg_clk edges or more in %0d",
             overlap_reg_short, overlap_reg_edgeless, overlap_reg_long);
    $display("reset_overlap: reg_rst_n falls in quarters 1 to 4 of the clk cycle in %0d, %0d, %0d and %0d",
             overlap_phase[0], overlap_phase[1], overlap_phase[2], overlap_phase[3]);
    if (overlap_core_first == 0 || overlap_reg_first == 0 || overlap_together == 0 ||
        overlap_core_edgeless == 0 || overlap_core_long == 0 ||
        overlap_reg_edgeless == 0 || overlap_reg_long == 0)
      fail("reset_overlap: the grid misses an order or a pulse length");

    enable_unit();
    load_vectors("random.vec");
    run_vectors(0, 8, 1);
    test_short_reset();
  endtask

  // --------------------------------------------------------------------------
  // Short resets
  // --------------------------------------------------------------------------

  localparam logic [13:0] SHORT_WORD = RECIP_TABLE + 14'd250;
  localparam int SHORT_VECTOR = 0;
  localparam int SHORT_WAIT   = 300;

  // Interface minimum of every reset pulse
  localparam real PULSE_MIN_NS = 0.5;

  int short_trials;
  int short_failures;
  int short_class_trials [5];

  // pulses per pin (rst_n, reg_rst_n) that hold no edge of their clock, and
  // those of them that rise together with an edge
  int short_edgeless [2];
  int short_edge_rises [2];
  int short_held_before_fall;

  // rst_n falls fall_fraction of a period after a clk edge and rises
  // rise_fraction after the edges-th edge that follows, or in the same cycle
  // when edges is 0. A rise_fraction of 0 rises with that edge.
  function automatic string pulse_text(input string pin, input real fall_fraction, input int edges,
                                        input real rise_fraction, input real period_ns);
    return $sformatf("%s low from edge 0 + %0.2f to edge %0d + %0.2f of %0.3f ns", pin,
                     fall_fraction, edges, rise_fraction, period_ns);
  endfunction

  // Checks the width of a pulse that has just risen and tallies it. A pulse
  // that rises in the time step of an edge counts as rising with that edge,
  // which samples the new value in both simulators.
  task automatic count_pulse(input int pin, input realtime fall_time, input longint strobes,
                             input realtime strobe_time);
    bit     with_edge = $realtime - strobe_time < 0.0015;
    longint held      = strobes - longint'(with_edge);
    string  name      = "rst_n";
    if (pin == 1)
      name = "reg_rst_n";
    if ($realtime - fall_time < PULSE_MIN_NS - 0.0005)
      fail($sformatf("%s pulse of %0.3f ns, below the minimum of %0.1f ns",
                     name, $realtime - fall_time, PULSE_MIN_NS));
    if (held == 0) begin
      short_edgeless[pin]++;
      short_edge_rises[pin] += int'(with_edge);
    end
  endtask

  task automatic core_pulse(input real fall_fraction, input int edges, input real rise_fraction);
    realtime fall_time;
    longint  fall_edge;
    @(posedge clk);
    #(offset_ns(fall_fraction, clk_period_ns));
    rst_n = 1'b0;
    fall_time = $realtime;
    fall_edge = edge_number;
    if (edges == 0) begin
      #(offset_ns(rise_fraction, clk_period_ns) - offset_ns(fall_fraction, clk_period_ns));
    end else begin
      repeat (edges)
        @(posedge clk);
      if (rise_fraction > 0.0)
        #(offset_ns(rise_fraction, clk_period_ns));
    end
    rst_n = 1'b1;
    count_pulse(0, fall_time, edge_number - fall_edge, core_strobe_time);
  endtask

  // A reg_rst_n pulse falls fall_fraction of a period after an edge and
  // rises rise_fraction after a later edge, or with the edge for 0, at the
  // first such point that gives the minimum width.
  function automatic real reg_pulse_width_ns(input real fall_fraction, input real rise_fraction);
    real fall = offset_ns(fall_fraction, reg_period_ns);
    real rise = offset_ns(rise_fraction, reg_period_ns);
    real period = offset_ns(1.0, reg_period_ns);
    while (rise - fall < PULSE_MIN_NS - 0.0005)
      rise += period;
    return rise - fall;
  endfunction

  // Raises reg_rst_n for a pulse that fell fall_fraction after an edge. A
  // rise with an edge waits for that edge, as core_pulse does.
  task automatic reg_pulse_rise(input real fall_fraction, input real rise_fraction);
    real     width     = reg_pulse_width_ns(fall_fraction, rise_fraction);
    realtime fall_time = $realtime;
    longint  fall_edge = reg_edge_number;
    if (rise_fraction == 0.0)
      repeat (int'((offset_ns(fall_fraction, reg_period_ns) + width) / offset_ns(1.0, reg_period_ns) + 0.5))
        @(posedge reg_clk);
    else
      #(width);
    reg_rst_n = 1'b1;
    count_pulse(1, fall_time, reg_edge_number - fall_edge, reg_strobe_time);
  endtask

  task automatic wait_core_leave();
    while (core_reset_pending)
      @(negedge clk);
  endtask

  task automatic short_trial_done(input int class_index, input int failures_before, input string trial);
    short_trials++;
    short_class_trials[class_index]++;
    if (failures != failures_before) begin
      short_failures++;
      $display("short_reset: failed trial at %0t: %s", $realtime, trial);
    end
  endtask

  task automatic short_enable();
    if (enable_state != ENABLED)
      enable_unit();
  endtask

  // Operation in flight. rst_n falls in cycle r - before_result, with r the
  // edge at which result_valid would rise. The result is returned complete
  // or the operation is dropped, and CONTROL reads zero after the reset.
  task automatic short_operation_trial(input real fall_fraction, input int edges, input real rise_fraction,
                                       input int before_result, input int latency);
    int     outcomes_before;
    int     failures_before = failures;
    longint issue_edge;
    string  trial = $sformatf("operation, %s, falling in cycle r - %0d, reg_clk %0.3f ns",
                              pulse_text("rst_n", fall_fraction, edges, rise_fraction, clk_period_ns),
                              before_result, reg_period_ns);
    short_enable();
    wait_idle();
    outcomes_before = results + reset_drops;
    issue_vector(SHORT_VECTOR);
    issue_edge = last_transfer_edge;
    while (edge_number < issue_edge + latency - before_result - 1)
      @(negedge clk);
    core_pulse(fall_fraction, edges, rise_fraction);
    wait_core_leave();
    wait_idle();
    if (results + reset_drops != outcomes_before + 1)
      fail($sformatf("short_reset, %s: %0d results and drops, 1 expected",
                     trial, results + reset_drops - outcomes_before));
    reg_expect(CONTROL, 32'h0, "CONTROL after a short core reset");
    short_trial_done(0, failures_before, trial);
  endtask

  // Issue transfer. issue_valid rises a cycle before the fall (lead 1), in
  // the cycle of the fall ahead of it (lead 0) or just after it (lead -1),
  // and stays high until a transfer after ENABLE is set again. Only a
  // transfer ahead of the fall is dropped, and the held operation returns
  // exactly one result.
  task automatic short_issue_trial(input real fall_fraction, input int edges, input real rise_fraction,
                                   input int lead, input int index);
    int     transfers_before;
    int     results_before;
    int     drops_before;
    int     transfers_at_leave;
    int     wait_cycles = 0;
    int     failures_before = failures;
    string  trial = $sformatf("issue, %s, issue_valid lead %0d, reg_clk %0.3f ns",
                              pulse_text("rst_n", fall_fraction, edges, rise_fraction, clk_period_ns),
                              lead, reg_period_ns);
    short_enable();
    wait_idle();
    while (issue_ready !== 1'b1)
      @(negedge clk);
    transfers_before = transfers;
    results_before   = results;
    drops_before     = reset_drops;
    fork
      core_pulse(fall_fraction, edges, rise_fraction);
      begin
        if (lead > 0) begin
          drive_operation(vectors[index], $sformatf("random.vec vector %0d", index + 1));
        end else if (lead == 0) begin
          @(posedge clk);
          #0.001;
          drive_operation(vectors[index], $sformatf("random.vec vector %0d", index + 1));
        end else begin
          @(negedge rst_n);
          #0.001;
          drive_operation(vectors[index], $sformatf("random.vec vector %0d", index + 1));
        end
      end
    join
    wait_core_leave();
    transfers_at_leave = transfers;
    enable_unit();
    while (transfers == transfers_at_leave && wait_cycles < SHORT_WAIT) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (transfers == transfers_at_leave)
      fail($sformatf("short_reset, %s: issue_valid held, no transfer within %0d cycles of setting ENABLE",
                     trial, SHORT_WAIT));
    park_issue_pins();
    wait_idle();
    if (results != results_before + 1 || transfers != transfers_before + 1 + int'(lead > 0) ||
        reset_drops != drops_before + int'(lead > 0))
      fail($sformatf("short_reset, %s: %0d transfers, %0d results and %0d drops, expected %0d, 1 and %0d",
                     trial, transfers - transfers_before, results - results_before,
                     reset_drops - drops_before, 1 + int'(lead > 0), int'(lead > 0)));
    short_trial_done(1, failures_before, trial);
  endtask

  // CONTROL write held through the reset. rst_n falls lead_cycles reg_clk
  // cycles after the request rises. The write is acknowledged once, and it
  // is performed unless the acknowledge came before the core saw the reset.
  task automatic short_control_trial(input real fall_fraction, input int edges, input real rise_fraction,
                                     input bit value, input int lead_cycles);
    int          acks_before;
    int          failures_before = failures;
    realtime     fall_time;
    realtime     ack_time;
    logic [31:0] data;
    string       trial = $sformatf("CONTROL write of %0d, %s, %0d reg_clk cycles after the request, reg_clk %0.3f ns",
                                   value, pulse_text("rst_n", fall_fraction, edges, rise_fraction, clk_period_ns),
                                   lead_cycles, reg_period_ns);
    if (value == 1'b0)
      short_enable();
    acks_before = acks;
    fork
      begin
        reg_access(1'b1, CONTROL, 32'(value), data);
        ack_time = $realtime;
      end
      begin
        repeat (lead_cycles + 1)
          @(negedge reg_clk);
        core_pulse(fall_fraction, edges, rise_fraction);
      end
    join
    fall_time = core_fall_time;
    wait_core_leave();
    repeat (4)
      @(negedge reg_clk);
    if (acks != acks_before + 1)
      fail($sformatf("short_reset, %s: %0d acknowledges, 1 expected", trial, acks - acks_before));
    if (ack_time < fall_time)
      $display("short_reset: note, %s: acknowledged before the fall", trial);
    reg_expect(CONTROL, enable_state == ENABLED ? 32'h1 : 32'h0, "CONTROL after a write held through a short core reset");
    short_trial_done(2, failures_before, trial);
  endtask

  // Register access whose reg_ack would come before_ack reg_clk cycles after
  // the cycle of a reg_rst_n pulse that no reg_clk edge samples low. The
  // requester withdraws with the fall, and reg_ack may rise once for the old
  // access only before the register domain sees the reset, at the fourth
  // edge after the fall at the latest. A write in the first cycle after the
  // reset is acknowledged once and reads back.
  task automatic short_reg_trial(input real fall_fraction, input real rise_fraction, input int before_ack,
                                 input bit write, input logic [31:0] value);
    int          latency = 0;
    int          acks_at_fall;
    int          acks_before;
    bit          acked_before_fall;
    longint      fall_edge;
    int          failures_before = failures;
    logic [31:0] data;
    string       access = "read";
    string       trial;
    if (write)
      access = "write";
    trial = $sformatf("register %s, reg_rst_n low from edge 0 + %0.4f for %0.3f ns of %0.3f ns, %0d cycles before reg_ack",
                      access, fall_fraction, reg_pulse_width_ns(fall_fraction, rise_fraction),
                      reg_period_ns, before_ack);

    // reference access for the acknowledge cycle
    repeat (6)
      @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = write ? SHORT_WORD : ID;
    reg_wdata = value;
    do begin
      @(reg_sample);
      latency++;
    end while (reg_ack !== 1'b1 && latency < REG_TIMEOUT);
    latency--;
    @(negedge reg_clk);
    reg_req = 1'b0;
    repeat (6)
      @(negedge reg_clk);

    // the same access again, with the pulse ahead of its reg_ack
    acks_before = acks;
    reg_req   = 1'b1;
    reg_wdata = ~value;
    repeat (latency - before_ack)
      @(posedge reg_clk);
    #(offset_ns(fall_fraction, reg_period_ns));
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    fall_edge = reg_edge_number;
    acks_at_fall = acks;
    acked_before_fall = acks != acks_before;
    reg_pulse_rise(fall_fraction, rise_fraction);
    repeat (LEAVE_EDGES - 1)
      @(posedge reg_clk);
    if (acks > acks_at_fall + 1 || (acks != acks_at_fall && last_ack_edge > fall_edge + 4))
      fail($sformatf("short_reset, %s: reg_ack rose for the access in progress after the register domain saw the reset",
                     trial));
    else if (acks != acks_at_fall)
      $display("short_reset: note, %s: reg_ack for the withdrawn access before the register domain saw the reset", trial);
    if (acked_before_fall)
      $display("short_reset: note, %s: acknowledged before the fall", trial);

    // request in the first cycle after the reset
    acks_before = acks;
    reg_write_word(SHORT_WORD, value ^ 32'h0015_5555);
    repeat (4)
      @(negedge reg_clk);
    if (acks != acks_before + 1)
      fail($sformatf("short_reset, %s: %0d acknowledges for the write after the reset, 1 expected",
                     trial, acks - acks_before));
    reg_expect(SHORT_WORD, (value ^ 32'h0015_5555) & 32'h001F_FFFF, "table word written after a short register reset");
    short_trial_done(3, failures_before, trial);
  endtask

  // Register access held through a reg_rst_n pulse of the minimum width that
  // falls offset_ps after the request rises. Outside test_mode the access is
  // acknowledged once, before the register domain sees the reset or after
  // it has left reset. In test_mode the pulse holds no edge and the access is
  // acknowledged once. Either way a write reads back.
  task automatic short_reg_held_trial(input int offset_ps, input bit write, input logic [31:0] value);
    int          acks_before     = acks;
    int          acks_at_fall;
    int          failures_before = failures;
    logic [31:0] data;
    string       trial = $sformatf("register %s held, reg_rst_n low from the request + %0d ps for %0.3f ns, reg_clk %0.3f ns",
                                   write ? "write" : "read", offset_ps, PULSE_MIN_NS, reg_period_ns);
    fork
      reg_access(write, write ? SHORT_WORD : ID, value, data);
      begin
        realtime fall_time;
        longint  fall_edge;
        @(negedge reg_clk);
        #(offset_ps / 1000.0);
        reg_rst_n = 1'b0;
        acks_at_fall = acks;
        fall_time = $realtime;
        fall_edge = reg_edge_number;
        #(PULSE_MIN_NS);
        reg_rst_n = 1'b1;
        count_pulse(1, fall_time, reg_edge_number - fall_edge, reg_strobe_time);
      end
    join
    while (reg_reset_pending)
      @(negedge reg_clk);
    repeat (4)
      @(negedge reg_clk);
    if (acks != acks_before + 1)
      fail($sformatf("short_reset, %s: %0d acknowledges, 1 expected", trial, acks - acks_before));
    if (acks_at_fall != acks_before)
      short_held_before_fall++;
    if (!write && data !== ID_VALUE)
      fail($sformatf("short_reset, %s: read of ID returned %h", trial, data));
    if (write)
      reg_expect(SHORT_WORD, value & 32'h001F_FFFF, "table word written through a short register reset");
    short_trial_done(4, failures_before, trial);
  endtask

  // The pulse is swept over the whole access of a reference read, from the
  // request to just past its reg_ack, in steps below 1/8 of a reg_clk period.
  // Falls within 2 ps of a strobe move on by 4 ps, since the strobe would race
  // with them. With edgeless set, only pulses that stay 3 ps clear of every
  // edge and strobe are run, as test_mode asks.
  task automatic short_reg_sweep(input bit edgeless);
    int      period_ps = int'(reg_period_ns * 1000.0);
    int      low_ps    = period_ps - period_ps / 2;
    int      step_ps   = period_ps / 8 - 4;
    int      width_ps  = int'(PULSE_MIN_NS * 1000.0);
    int      span_ps;
    realtime request_time;
    @(negedge reg_clk);
    request_time = $realtime;
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = ID;
    do
      @(reg_sample);
    while (reg_ack !== 1'b1 && !reg_ack_overdue(request_time));
    span_ps = int'(($realtime - request_time) * 1000.0);
    @(negedge reg_clk);
    reg_req = 1'b0;

    for (int offset_ps = 3; offset_ps <= span_ps + 2 * step_ps; offset_ps += step_ps) begin
      int fall_ps = offset_ps;
      int phase_ps;
      if ((fall_ps + 2) % period_ps >= low_ps - 1 && (fall_ps + 2) % period_ps <= low_ps + 2)
        fall_ps += 4;
      phase_ps = fall_ps % period_ps;
      if (edgeless && !(phase_ps >= low_ps + 3 && phase_ps + width_ps <= period_ps + low_ps - 4))
        continue;
      for (int write = 0; write < 2; write++)
        short_reg_held_trial(fall_ps, write[0], 32'h0003_0000 + 32'(fall_ps));
    end
  endtask

  // Pulses of one to five clk cycles that hold clk edges, and pulses that
  // hold none, some rising together with an edge. Each pulse meets each
  // class at two phases, rotated over the pulses.
  task automatic test_short_reset();
    real fall_fractions[$] = '{0.05, 0.4125, 0.4,   0.3, 0.7, 0.5, 0.1, 0.4, 0.8, 0.25};
    int  pulse_edges[$]    = '{0,    1,      0,     1,   2,   2,   3,   3,   5,   5};
    real rise_fractions[$] = '{0.65, 0.0,    0.995, 0.3, 0.0, 0.5, 0.0, 0.4, 0.0, 0.25};
    int  before_results[$] = '{1, 2, 3, 4, 0};
    int  leads[$]          = '{1, 0, -1};
    int  control_leads[$]  = '{0, 1, 2};
    real reg_falls[$]      = '{0.05, 0.4125, 0.4};
    real reg_rises[$]      = '{0.65, 0.0,    0.995};
    int  latency;
    realtime start_time    = $realtime;
    short_trials   = 0;
    short_failures = 0;
    short_class_trials = '{0, 0, 0, 0, 0};
    short_edgeless     = '{0, 0};
    short_edge_rises   = '{0, 0};
    short_held_before_fall = 0;
    load_vectors("random.vec");
    short_enable();
    wait_idle();
    issue_vector(SHORT_VECTOR);
    wait_idle();
    latency = last_latency;
    reg_write_word(PARITY_ERRORS, 32'h0000_05A5);

    foreach (fall_fractions[pulse]) begin
      real fall = fall_fractions[pulse];
      int  held = pulse_edges[pulse];
      real rise = rise_fractions[pulse];
      for (int phase = 0; phase < 2; phase++) begin
        int before_result = before_results[(pulse + 2 * phase) % 5];
        short_operation_trial(fall, held, rise, before_result > 0 ? before_result : latency / 2, latency);
        short_control_trial(fall, held, rise, 1'b1, control_leads[(pulse + phase) % 3]);
        short_issue_trial(fall, held, rise, leads[(pulse + phase) % 3], 1 + pulse % 7);
        short_control_trial(fall, held, rise, 1'b0, control_leads[(pulse + phase + 1) % 3]);
      end
    end
    reg_expect(PARITY_ERRORS, 32'h0, "PARITY_ERRORS after short core resets");

    foreach (reg_falls[pulse])
      for (int before_ack = 1; before_ack <= 4; before_ack++)
        for (int write = 0; write < 2; write++)
          short_reg_trial(reg_falls[pulse], reg_rises[pulse], before_ack, write[0],
                          32'h000A_5A5A + 32'(before_ack));
    short_reg_sweep(1'b0);
    reg_write_word(SHORT_WORD, 32'h0);
    short_enable();

    $display("short_reset: %0d trials, %0d failed (operation %0d, issue %0d, CONTROL write %0d, register %0d, held register %0d), reg_clk %0.3f ns, %0.1f ns",
             short_trials, short_failures, short_class_trials[0], short_class_trials[1],
             short_class_trials[2], short_class_trials[3], short_class_trials[4],
             reg_period_ns, $realtime - start_time);
    short_pulse_summary();
    if (short_edgeless[0] == 0 || short_edge_rises[0] == 0)
      fail("short_reset: no rst_n pulse that holds no clk edge, or none that rises with one");
  endtask

  task automatic short_pulse_summary();
    $display("short_reset: pulses holding no edge, rst_n %0d (%0d rising with an edge), reg_rst_n %0d (%0d rising with an edge), held accesses acknowledged before the fall %0d",
             short_edgeless[0], short_edge_rises[0], short_edgeless[1], short_edge_rises[1],
             short_held_before_fall);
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

  // Several tests can share one run and its table load, as in
  // +test=registers,reg_reset. They run in the order given.
  function automatic void split_tests(input string text, output string tests[$]);
    int start = 0;
    tests.delete();
    for (int index = 0; index <= text.len(); index++)
      if (index == text.len() || text[index] == ",") begin
        tests.push_back(text.substr(start, index - 1));
        start = index + 1;
      end
  endfunction

  initial begin : main
    string test;
    string tests[$];
    if (!$value$plusargs("test=%s", test))
      test = "random";
    split_tests(test, tests);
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
    core_strobe_time   = 0;
    core_reset_pending = 1'b0;
    core_fall_edge     = -1;
    core_leave_first   = NEVER;
    core_leave_last    = NEVER;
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
    reg_rise_time      = 0;
    acks               = 0;
    last_ack_edge      = -1;
    core_fall_reg_edge = -1;
    previous_req       = 1'b0;
    request_at_fall    = 1'b0;
    hold_request       = 1'b0;
    hold_valid         = 1'b0;
    tag_counter        = 0;
    draw_reg_phase(test);
    $display("test %s, clk %0.3f ns, reg_clk %0.3f ns, reg_clk phase %0d ps (+reg_phase_ps=%0d)",
             test, clk_period_ns, reg_period_ns, reg_phase_ps, reg_phase_ps);

    fork
      run_core_clock();
      run_reg_clock();
      watchdog();
    join_none

    load_table_image();
    test_mode = tests[0] == "test_mode";
    if (test_mode && tests.size() > 1)
      fail("test_mode runs alone");
    power_on_reset();

    // Test mode runs specials only, which read no table.
    if (test_mode)
      enable_unit();
    else
      firmware_start(37);

    foreach (tests[index]) begin
      case (tests[index])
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
        "short_reset":   test_short_reset();
        default:         fail($sformatf("unknown test %s", tests[index]));
      endcase
      wait_idle();
    end

    wait_idle();
    wait_core_edges(8);
    finish_run();
  end

endmodule
