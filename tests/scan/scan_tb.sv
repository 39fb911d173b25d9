// ============================================================================
// scan_tb.sv
// Shift test of every scan chain in the netlist
// ============================================================================

module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS    = 12;
  localparam int  MARGIN    = 96;
  localparam real PERIOD_NS = 10.0;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  dfdiv dut (
    .clk                (clk),
    .rst_n              (1'b1),
    .issue_valid        (1'b0),
    .issue_ready        (),
    .issue_opcode       (1'b0),
    .issue_format       (1'b0),
    .issue_round_mode   (3'd0),
    .issue_operand_a    (128'd0),
    .issue_operand_b    (128'd0),
    .issue_tag          (6'd0),
    .kill               (1'b0),
    .result_valid       (),
    .result_data        (),
    .result_flags       (),
    .result_tag         (),
    .result_table_error (),
    .reg_clk            (clk),
    .reg_rst_n          (1'b1),
    .reg_req            (1'b0),
    .reg_write          (1'b0),
    .reg_addr           (14'd0),
    .reg_wdata          (32'd0),
    .reg_ack            (),
    .reg_rdata          (),
    .scan_en            (1'b1),
    .test_mode          (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // --------------------------------------------------------------------------
  // Chain lengths
  // --------------------------------------------------------------------------

  int length [CHAINS];
  int longest;
  int failures;

  task automatic read_lengths();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $error("no length given for chain %0d (+chain%0d=N)", chain, chain);
        failures++;
        length[chain] = 1;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Both clocks share one waveform. Each scan_in changes at the falling
  // edge, and scan_out is sampled 1 ps before the rising edge.
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];

  task automatic shift(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      scan_in = CHAINS'($urandom());
      sent.push_back(scan_in);
      #(PERIOD_NS / 2.0 - 0.001);
      seen.push_back(scan_out);
      #0.001 clk = 1'b1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Delay of each chain
  // --------------------------------------------------------------------------

  // A chain of L stages shows at scan_out what scan_in carried L cycles
  // before, inverted when L is odd, because every SDFH stage passes QN on.
  function automatic bit follows(int chain, int delay);
    for (int cycle = delay; cycle < seen.size(); cycle++) begin
      if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ delay[0]))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int unknown_after(int chain, int delay);
    int count = 0;
    for (int cycle = delay; cycle < seen.size(); cycle++) begin
      if ($isunknown(seen[cycle][chain]))
        count++;
    end
    return count;
  endfunction

  task automatic check_chains();
    $display("chain  flops  measured  unknown after");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured = -1;
      int unknown  = unknown_after(chain, length[chain]);
      for (int delay = 1; delay <= longest + MARGIN / 2; delay++) begin
        if (follows(chain, delay)) begin
          measured = delay;
          break;
        end
      end
      $display("%5d  %5d  %8d  %13d", chain, length[chain], measured, unknown);
      if (measured != length[chain] || unknown != 0) begin
        $error("chain %0d: %0d flops, but scan_out follows scan_in after %0d cycles with %0d unknown samples",
               chain, length[chain], measured, unknown);
        failures++;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    failures = 0;
    clk      = 1'b1;
    scan_in  = '0;
    read_lengths();
    shift(longest + MARGIN);
    check_chains();
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
