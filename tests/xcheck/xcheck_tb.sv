// ============================================================================
// xcheck_tb.sv
// Known outputs after reset in a four-state netlist run
// ============================================================================

module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real         CLK_PERIOD_NS = 0.851;
  localparam real         REG_PERIOD_NS = 10.0;
  localparam int          RESET_EDGES   = 12;
  localparam int          LEAVE_EDGES   = 6;
  localparam int          REG_TIMEOUT   = 100;
  localparam logic [13:0] CONTROL       = 14'h0000;
  localparam logic [13:0] ID            = 14'h0003;
  localparam logic [31:0] ID_VALUE      = 32'hDFD1_0001;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_write;
  logic [13:0]  reg_addr;
  logic [31:0]  reg_wdata;
  wire          issue_ready;
  wire          result_valid;
  wire  [127:0] result_data;
  wire  [4:0]   result_flags;
  wire  [5:0]   result_tag;
  wire          result_table_error;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  dfdiv dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .issue_valid        (1'b0),
    .issue_ready        (issue_ready),
    .issue_opcode       (1'b0),
    .issue_format       (1'b0),
    .issue_round_mode   (3'd0),
    .issue_operand_a    (128'd0),
    .issue_operand_b    (128'd0),
    .issue_tag          (6'd0),
    .kill               (1'b0),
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
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (12'd0),
    .scan_out           ()
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #0.377;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // --------------------------------------------------------------------------
  // Output monitors
  // --------------------------------------------------------------------------

  // Each output is sampled at every falling edge of its clock once the
  // monitor is armed, and every unknown sample is counted.
  typedef enum int {
    ISSUE_READY, RESULT_VALID, RESULT_DATA, RESULT_FLAGS, RESULT_TAG,
    RESULT_TABLE_ERROR, REG_ACK, REG_RDATA, OUTPUTS
  } output_t;

  string names [OUTPUTS] = '{"issue_ready", "result_valid", "result_data", "result_flags",
                             "result_tag", "result_table_error", "reg_ack", "reg_rdata"};
  int    samples [OUTPUTS];
  int    unknown [OUTPUTS];
  int    first_unknown_ns [OUTPUTS];
  bit    core_armed;
  bit    reg_armed;
  int    failures;

  task automatic sample(input output_t port, input bit is_unknown);
    samples[port]++;
    if (is_unknown) begin
      if (unknown[port] == 0)
        first_unknown_ns[port] = int'($realtime);
      unknown[port]++;
    end
  endtask

  always @(negedge clk) begin
    if (core_armed) begin
      sample(ISSUE_READY, $isunknown(issue_ready));
      sample(RESULT_VALID, $isunknown(result_valid));
      sample(RESULT_DATA, $isunknown(result_data));
      sample(RESULT_FLAGS, $isunknown(result_flags));
      sample(RESULT_TAG, $isunknown(result_tag));
      sample(RESULT_TABLE_ERROR, $isunknown(result_table_error));
    end
  end

  always @(negedge reg_clk) begin
    if (reg_armed) begin
      sample(REG_ACK, $isunknown(reg_ack));
      sample(REG_RDATA, $isunknown(reg_rdata));
    end
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  task automatic reg_access(input bit write, input logic [13:0] address,
                            input logic [31:0] data, output logic [31:0] read_data);
    int waited = 0;
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited <= REG_TIMEOUT);
    read_data = reg_rdata;
    if (waited > REG_TIMEOUT) begin
      $error("no reg_ack within %0d cycles for address %h", REG_TIMEOUT, address);
      failures++;
    end
    @(posedge reg_clk);
    #1 reg_req = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin : main
    logic [31:0] data;
    string       name;
    failures   = 0;
    core_armed = 1'b0;
    reg_armed  = 1'b0;
    foreach (samples[port]) begin
      samples[port] = 0;
      unknown[port] = 0;
      first_unknown_ns[port] = 0;
    end
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;

    // reset sequence
    repeat (4)
      @(negedge reg_clk);
    repeat (RESET_EDGES)
      @(negedge clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (LEAVE_EDGES)
      @(negedge clk);

    // outputs known from here on
    core_armed = 1'b1;
    reg_armed  = 1'b1;
    repeat (8)
      @(negedge reg_clk);
    if (issue_ready !== 1'b0 || result_valid !== 1'b0 || result_data !== '0 ||
        result_flags !== '0 || result_tag !== '0 || result_table_error !== 1'b0) begin
      $error("result port not zero after reset: ready %b valid %b data %h flags %b tag %h table_error %b",
             issue_ready, result_valid, result_data, result_flags, result_tag, result_table_error);
      failures++;
    end

    // register port and ENABLE
    reg_access(1'b0, ID, 32'h0, data);
    if (data !== ID_VALUE) begin
      $error("ID read %h", data);
      failures++;
    end
    reg_access(1'b1, CONTROL, 32'h1, data);
    repeat (8)
      @(negedge clk);
    if (issue_ready !== 1'b1) begin
      $error("issue_ready is %b with ENABLE set", issue_ready);
      failures++;
    end
    repeat (4)
      @(negedge reg_clk);

    // summary
    $display("output              samples  unknown  first unknown (ns)");
    for (int port = 0; port < OUTPUTS; port++) begin
      name = names[port];
      while (name.len() < 18)
        name = {name, " "};
      $display("%s  %7d  %7d  %18d", name, samples[port], unknown[port], first_unknown_ns[port]);
      if (unknown[port] != 0)
        failures++;
    end
    if (failures == 0)
      $display("XCHECK PASS");
    else begin
      $error("%0d failures", failures);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
