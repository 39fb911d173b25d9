# ============================================================================
# short_reset.patch
# Handshake outputs held off for the whole reset span, release 1.3
# ============================================================================

diff -ruN a/rtl/dfdiv.sv b/rtl/dfdiv.sv
--- a/rtl/dfdiv.sv
+++ b/rtl/dfdiv.sv
@@ -48,17 +48,15 @@
   // Resets
   // ==========================================================================
 
-  logic core_rst_n_async;
   logic rst;
   logic core_in_reset;
-  logic reg_rst_n_async;
   logic reg_rst;
+  logic reg_in_reset;
 
   dfdiv_reset_sync u_core_reset (
     .clk         (clk),
     .rst_n_in    (rst_n),
     .test_mode   (test_mode),
-    .rst_n_async (core_rst_n_async),
     .rst         (rst),
     .in_reset    (core_in_reset)
   );
@@ -67,9 +65,8 @@
     .clk         (reg_clk),
     .rst_n_in    (reg_rst_n),
     .test_mode   (test_mode),
-    .rst_n_async (reg_rst_n_async),
     .rst         (reg_rst),
-    .in_reset    ()
+    .in_reset    (reg_in_reset)
   );
 
   // ==========================================================================
@@ -91,9 +88,10 @@
   logic [5:0]   tag_reg;
   logic [5:0]   tag_held;
 
-  // Ready is gated after its register, so that no transfer completes once
-  // the core reset is asserted, even before the synchronous reset arrives.
-  assign issue_ready = issue_ready_reg && core_rst_n_async;
+  // Ready is gated after its register by the reset span, so that no
+  // transfer completes from the pin's fall until the synchronous reset has
+  // been released, even for a pulse that no edge samples low.
+  assign issue_ready = issue_ready_reg && !core_in_reset;
   assign transfer = issue_valid && issue_ready;
 
   always_ff @(posedge clk) begin
@@ -221,7 +219,7 @@
   dfdiv_regport u_regport (
     .reg_clk         (reg_clk),
     .rst             (reg_rst),
-    .rst_n_async     (reg_rst_n_async),
+    .in_reset        (reg_in_reset),
     .core_in_reset   (core_in_reset),
     .reg_req         (reg_req),
     .reg_write       (reg_write),
diff -ruN a/rtl/dfdiv_regport.sv b/rtl/dfdiv_regport.sv
--- a/rtl/dfdiv_regport.sv
+++ b/rtl/dfdiv_regport.sv
@@ -6,7 +6,7 @@
 module dfdiv_regport (
   input  logic        reg_clk,
   input  logic        rst,
-  input  logic        rst_n_async,
+  input  logic        in_reset,
   input  logic        core_in_reset,
 
   input  logic        reg_req,
@@ -111,7 +111,10 @@
   end
 
   // Output gating
-  assign reg_ack   = ack_reg && rst_n_async && !core_reset_seen;
+  // The domain's reset span holds the acknowledge low from the pin's fall
+  // until the synchronous reset has been released, so that an access that
+  // finishes while a short pulse is still on its way is not acknowledged.
+  assign reg_ack   = ack_reg && !in_reset && !core_reset_seen;
   assign reg_rdata = reg_ack ? rdata_reg : 32'd0;
 
 endmodule
diff -ruN a/rtl/dfdiv_reset_sync.sv b/rtl/dfdiv_reset_sync.sv
--- a/rtl/dfdiv_reset_sync.sv
+++ b/rtl/dfdiv_reset_sync.sv
@@ -7,7 +7,6 @@
   input  logic clk,
   input  logic rst_n_in,
   input  logic test_mode,
-  output logic rst_n_async,
   output logic rst,
   output logic in_reset
 );
@@ -39,13 +38,13 @@
   end
 
   // Test mode bypass
-  assign rst_n_async = test_mode ? rst_n_in : release_stage2;
-  assign rst         = test_mode ? !rst_n_in : !pipeline_stage2;
+  assign rst = test_mode ? !rst_n_in : !pipeline_stage2;
 
   // Reset span
   // High from the pin's fall until the synchronous reset has been released.
-  // Each of the three stages falls at an edge of its own, so the span does
-  // not glitch when it is read by another clock.
+  // It gates the domain's handshake outputs and is read by the other clock.
+  // For a pulse no shorter than the Interface's minimum, each of the three
+  // stages falls at an edge of its own, so the span does not glitch.
   assign in_reset = test_mode ? !rst_n_in : !(release_stage2 && pipeline_stage1 && pipeline_stage2);
 
 endmodule
diff -ruN a/tb/dfdiv_tb.sv b/tb/dfdiv_tb.sv
--- a/tb/dfdiv_tb.sv
+++ b/tb/dfdiv_tb.sv
@@ -14,7 +14,7 @@
 
   // The synchronous reset reaches the result registers at the fourth edge
   // after rst_n falls at the latest, so the outputs must read zero from the
-  // fifth edge sampled low.
+  // fifth edge after the fall.
   localparam int CLEAR_EDGES    = 5;
   localparam int LEAVE_EDGES    = 5;
   localparam int DIV128_BOUND   = 90;
@@ -178,6 +178,7 @@
   longint  edge_number;
   bit      core_checking;
   int      core_low_edges;
+  realtime core_strobe_time;
   bit      outputs_cleared;
   enable_t enable_state;
   longint  last_progress_edge;
@@ -207,6 +208,13 @@
   longint  ready_deadline;
   bit      ready_seen;
 
+  // core reset span, from the rst_n fall to the edge that leaves reset
+  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
+  bit      core_reset_pending;
+  longint  core_fall_edge;
+  longint  core_leave_first;
+  longint  core_leave_last;
+
   // outputs at the previous strobe
   logic         previous_valid;
   logic [127:0] previous_data;
@@ -264,24 +272,82 @@
     last_progress_edge = edge_number;
   endtask
 
+  // Core reset span (Interface, section Resets)
+  // Outside test_mode the core domain is in reset from the fall of rst_n,
+  // also when no clk edge samples the pin low, until the fourth edge after
+  // the pin rises, or the fifth when it rises close to an edge. A rise
+  // between a strobe and its edge may already count that edge. In test_mode
+  // the domain is in reset while the pin is low.
+  always @(negedge rst_n)
+    if (!test_mode) begin
+      if (!core_reset_pending) begin
+        core_reset_pending = 1'b1;
+        core_fall_edge     = edge_number;
+      end
+      core_leave_first = NEVER;
+      core_leave_last  = NEVER;
+      if (enable_state != CHANGING)
+        enable_state = DISABLED;
+    end
+
+  always @(posedge rst_n)
+    if (!test_mode && core_reset_pending) begin
+      core_leave_first = edge_number + LEAVE_EDGES - 1 -
+                         longint'($realtime - core_strobe_time < 0.0015);
+      core_leave_last  = edge_number + LEAVE_EDGES;
+    end
+
+  // The domain is surely in reset in the cycle that follows the given edge.
+  function automatic bit core_surely_in_reset(input longint cycle);
+    if (test_mode)
+      return rst_n !== 1'b1;
+    return core_reset_pending && (rst_n !== 1'b1 || cycle < core_leave_first);
+  endfunction
+
   always @(core_sample) begin : core_monitor
     bit result_now;
     bit in_reset_window;
+    bit reset_effect;
     edge_number++;
+    core_strobe_time = $realtime;
 
     // reset bookkeeping
-    if (rst_n !== 1'b1) begin
-      core_low_edges++;
-      if (core_low_edges == 1 && enable_state != CHANGING)
-        enable_state = DISABLED;
-      if (core_low_edges >= CLEAR_EDGES) begin
-        core_checking   = 1'b1;
-        outputs_cleared = 1'b1;
+    if (test_mode) begin
+      if (rst_n !== 1'b1) begin
+        core_low_edges++;
+        if (core_low_edges == 1 && enable_state != CHANGING)
+          enable_state = DISABLED;
+      end else begin
+        core_low_edges = 0;
       end
+      reset_effect    = core_low_edges >= CLEAR_EDGES;
+      in_reset_window = core_low_edges > 0 && !reset_effect;
     end else begin
-      core_low_edges = 0;
+      // a fall that the always block above missed, as at power-on
+      if (rst_n !== 1'b1 && !core_reset_pending) begin
+        core_reset_pending = 1'b1;
+        core_fall_edge     = edge_number - 1;
+        core_leave_first   = NEVER;
+        core_leave_last    = NEVER;
+        if (enable_state != CHANGING)
+          enable_state = DISABLED;
+      end
+      reset_effect    = core_reset_pending && edge_number >= core_fall_edge + CLEAR_EDGES;
+      in_reset_window = core_reset_pending && !reset_effect;
+    end
+    if (reset_effect) begin
+      core_checking   = 1'b1;
+      outputs_cleared = 1'b1;
+
+      // Operation dropped by the reset. One transferred after the fall is
+      // kept, so that a transfer the reset swallowed shows as a lost result.
+      if (expect_valid && (test_mode || expect_issue_edge <= core_fall_edge)) begin
+        expect_valid = 1'b0;
+        reset_drops++;
+      end
     end
-    in_reset_window = core_low_edges > 0 && core_low_edges < CLEAR_EDGES;
+    if (core_reset_pending && reset_effect && rst_n === 1'b1 && edge_number > core_leave_last)
+      core_reset_pending = 1'b0;
 
     if (core_checking) begin
       // result port
@@ -305,12 +371,6 @@
                     in_reset_window);
       end
 
-      // operation dropped by a reset
-      if (core_low_edges >= CLEAR_EDGES && expect_valid) begin
-        expect_valid = 1'b0;
-        reset_drops++;
-      end
-
       // kill of the operation in flight
       if (expect_valid && expect_kill_edge >= 0 && edge_number >= expect_kill_edge + 2) begin
         expect_valid   = 1'b0;
@@ -329,13 +389,16 @@
         ready_seen = 1'b1;
         if (rst_n !== 1'b1)
           fail($sformatf("edge %0d: issue_ready high while rst_n is low", edge_number));
+        else if (core_surely_in_reset(edge_number - 1))
+          fail($sformatf("edge %0d: issue_ready high while the core domain is in reset (rst_n fell after edge %0d, leaves reset at edge %0d at the earliest)",
+                         edge_number, core_fall_edge, core_leave_first));
         if (expect_valid || result_now)
           fail($sformatf("edge %0d: issue_ready high while %s is in flight", edge_number, expect_label));
         if (enable_state == DISABLED)
           fail($sformatf("edge %0d: issue_ready high while CONTROL.ENABLE is clear", edge_number));
       end
       if (ready_deadline >= 0 && edge_number >= ready_deadline) begin
-        if (!ready_seen && rst_n === 1'b1)
+        if (!ready_seen && rst_n === 1'b1 && !(core_reset_pending || core_fall_edge >= ready_deadline - KILL_READY))
           fail($sformatf("edge %0d: issue_ready not back within %0d cycles of the kill sampled at edge %0d",
                          edge_number, KILL_READY, ready_deadline - KILL_READY));
         ready_deadline = -1;
@@ -348,6 +411,9 @@
 
       // transfer
       if (issue_valid === 1'b1 && issue_ready === 1'b1) begin
+        if (expect_valid)
+          fail($sformatf("edge %0d: %s transferred while %s from edge %0d has returned no result",
+                         edge_number, drive_label, expect_label, expect_issue_edge));
         expect_valid      = 1'b1;
         expect_vector     = drive_vector;
         expect_label      = drive_label;
@@ -496,8 +562,11 @@
       end
     end
     read_data = reg_rdata;
+
+    // A write acknowledged inside a core reset was performed before it, and
+    // the reset clears ENABLE.
     if (write && address == CONTROL)
-      enable_state = data[0] ? ENABLED : DISABLED;
+      enable_state = data[0] && !core_surely_in_reset(edge_number) ? ENABLED : DISABLED;
     if (!hold_request) begin
       @(negedge reg_clk);
       reg_req = 1'b0;
@@ -1105,6 +1174,7 @@
     reg_expect(CONTROL, 32'h1, "CONTROL after register reset");
     reg_expect(PARITY_ERRORS, 32'h0000_0777, "PARITY_ERRORS after register reset");
     run_vectors(40, 24, 1);
+    test_short_reset();
   endtask
 
   // --------------------------------------------------------------------------
@@ -1730,6 +1800,314 @@
     enable_unit();
     load_vectors("random.vec");
     run_vectors(0, 8, 1);
+    test_short_reset();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Short resets
+  // --------------------------------------------------------------------------
+
+  localparam logic [13:0] SHORT_WORD = RECIP_TABLE + 14'd250;
+  localparam int SHORT_VECTOR = 0;
+  localparam int SHORT_WAIT   = 300;
+
+  int short_trials;
+  int short_failures;
+  int short_class_trials [4];
+
+  // rst_n falls fall_fraction of a period after a clk edge and rises
+  // rise_fraction after the edges-th edge that follows, or in the same cycle
+  // when edges is 0. A rise_fraction of 0 rises with that edge.
+  function automatic string pulse_text(input string pin, input real fall_fraction, input int edges,
+                                        input real rise_fraction, input real period_ns);
+    return $sformatf("%s low from edge 0 + %0.2f to edge %0d + %0.2f of %0.3f ns", pin,
+                     fall_fraction, edges, rise_fraction, period_ns);
+  endfunction
+
+  task automatic core_pulse(input real fall_fraction, input int edges, input real rise_fraction);
+    @(posedge clk);
+    #(offset_ns(fall_fraction, clk_period_ns));
+    rst_n = 1'b0;
+    if (edges == 0) begin
+      #(offset_ns(rise_fraction, clk_period_ns) - offset_ns(fall_fraction, clk_period_ns));
+    end else begin
+      repeat (edges)
+        @(posedge clk);
+      if (rise_fraction > 0.0)
+        #(offset_ns(rise_fraction, clk_period_ns));
+    end
+    rst_n = 1'b1;
+  endtask
+
+  task automatic wait_core_leave();
+    while (core_reset_pending)
+      @(negedge clk);
+  endtask
+
+  task automatic short_trial_done(input int class_index, input int failures_before, input string trial);
+    short_trials++;
+    short_class_trials[class_index]++;
+    if (failures != failures_before) begin
+      short_failures++;
+      $display("short_reset: failed trial at %0t: %s", $realtime, trial);
+    end
+  endtask
+
+  task automatic short_enable();
+    if (enable_state != ENABLED)
+      enable_unit();
+  endtask
+
+  // Operation in flight. rst_n falls in cycle r - before_result, with r the
+  // edge at which result_valid would rise. The result is returned complete
+  // or the operation is dropped, and CONTROL reads zero after the reset.
+  task automatic short_operation_trial(input real fall_fraction, input int edges, input real rise_fraction,
+                                       input int before_result, input int latency);
+    int     outcomes_before;
+    int     failures_before = failures;
+    longint issue_edge;
+    string  trial = $sformatf("operation, %s, falling in cycle r - %0d, reg_clk %0.3f ns",
+                              pulse_text("rst_n", fall_fraction, edges, rise_fraction, clk_period_ns),
+                              before_result, reg_period_ns);
+    short_enable();
+    wait_idle();
+    outcomes_before = results + reset_drops;
+    issue_vector(SHORT_VECTOR);
+    issue_edge = last_transfer_edge;
+    while (edge_number < issue_edge + latency - before_result - 1)
+      @(negedge clk);
+    core_pulse(fall_fraction, edges, rise_fraction);
+    wait_core_leave();
+    wait_idle();
+    if (results + reset_drops != outcomes_before + 1)
+      fail($sformatf("short_reset, %s: %0d results and drops, 1 expected",
+                     trial, results + reset_drops - outcomes_before));
+    reg_expect(CONTROL, 32'h0, "CONTROL after a short core reset");
+    short_trial_done(0, failures_before, trial);
+  endtask
+
+  // Issue transfer. issue_valid rises a cycle before the fall (lead 1), in
+  // the cycle of the fall ahead of it (lead 0) or just after it (lead -1),
+  // and stays high until a transfer after ENABLE is set again. Only a
+  // transfer ahead of the fall is dropped, and the held operation returns
+  // exactly one result.
+  task automatic short_issue_trial(input real fall_fraction, input int edges, input real rise_fraction,
+                                   input int lead, input int index);
+    int     transfers_before;
+    int     results_before;
+    int     drops_before;
+    int     transfers_at_leave;
+    int     wait_cycles = 0;
+    int     failures_before = failures;
+    string  trial = $sformatf("issue, %s, issue_valid lead %0d, reg_clk %0.3f ns",
+                              pulse_text("rst_n", fall_fraction, edges, rise_fraction, clk_period_ns),
+                              lead, reg_period_ns);
+    short_enable();
+    wait_idle();
+    while (issue_ready !== 1'b1)
+      @(negedge clk);
+    transfers_before = transfers;
+    results_before   = results;
+    drops_before     = reset_drops;
+    fork
+      core_pulse(fall_fraction, edges, rise_fraction);
+      begin
+        if (lead > 0) begin
+          drive_operation(vectors[index], $sformatf("random.vec vector %0d", index + 1));
+        end else if (lead == 0) begin
+          @(posedge clk);
+          #0.001;
+          drive_operation(vectors[index], $sformatf("random.vec vector %0d", index + 1));
+        end else begin
+          @(negedge rst_n);
+          #0.001;
+          drive_operation(vectors[index], $sformatf("random.vec vector %0d", index + 1));
+        end
+      end
+    join
+    wait_core_leave();
+    transfers_at_leave = transfers;
+    enable_unit();
+    while (transfers == transfers_at_leave && wait_cycles < SHORT_WAIT) begin
+      @(negedge clk);
+      wait_cycles++;
+    end
+    if (transfers == transfers_at_leave)
+      fail($sformatf("short_reset, %s: issue_valid held, no transfer within %0d cycles of setting ENABLE",
+                     trial, SHORT_WAIT));
+    park_issue_pins();
+    wait_idle();
+    if (results != results_before + 1 || transfers != transfers_before + 1 + int'(lead > 0) ||
+        reset_drops != drops_before + int'(lead > 0))
+      fail($sformatf("short_reset, %s: %0d transfers, %0d results and %0d drops, expected %0d, 1 and %0d",
+                     trial, transfers - transfers_before, results - results_before,
+                     reset_drops - drops_before, 1 + int'(lead > 0), int'(lead > 0)));
+    short_trial_done(1, failures_before, trial);
+  endtask
+
+  // CONTROL write held through the reset. rst_n falls lead_cycles reg_clk
+  // cycles after the request rises. The write is acknowledged once, and it
+  // is performed unless the acknowledge came before the core saw the reset.
+  task automatic short_control_trial(input real fall_fraction, input int edges, input real rise_fraction,
+                                     input bit value, input int lead_cycles);
+    int          acks_before;
+    int          failures_before = failures;
+    realtime     fall_time;
+    realtime     ack_time;
+    logic [31:0] data;
+    string       trial = $sformatf("CONTROL write of %0d, %s, %0d reg_clk cycles after the request, reg_clk %0.3f ns",
+                                   value, pulse_text("rst_n", fall_fraction, edges, rise_fraction, clk_period_ns),
+                                   lead_cycles, reg_period_ns);
+    if (value == 1'b0)
+      short_enable();
+    acks_before = acks;
+    fork
+      begin
+        reg_access(1'b1, CONTROL, 32'(value), data);
+        ack_time = $realtime;
+      end
+      begin
+        repeat (lead_cycles + 1)
+          @(negedge reg_clk);
+        core_pulse(fall_fraction, edges, rise_fraction);
+      end
+    join
+    fall_time = core_fall_time;
+    wait_core_leave();
+    repeat (4)
+      @(negedge reg_clk);
+    if (acks != acks_before + 1)
+      fail($sformatf("short_reset, %s: %0d acknowledges, 1 expected", trial, acks - acks_before));
+    if (ack_time < fall_time)
+      $display("short_reset: note, %s: acknowledged before the fall", trial);
+    reg_expect(CONTROL, enable_state == ENABLED ? 32'h1 : 32'h0, "CONTROL after a write held through a short core reset");
+    short_trial_done(2, failures_before, trial);
+  endtask
+
+  // Register access whose reg_ack would come before_ack reg_clk cycles after
+  // the cycle of a reg_rst_n pulse that no reg_clk edge samples low. The
+  // requester withdraws with the fall, and reg_ack must not rise for the old
+  // access. A write in the first cycle after the reset is acknowledged once
+  // and reads back.
+  task automatic short_reg_trial(input real fall_fraction, input real rise_fraction, input int before_ack,
+                                 input bit write, input logic [31:0] value);
+    int          latency = 0;
+    int          acks_at_fall;
+    int          acks_before;
+    bit          acked_before_fall;
+    int          failures_before = failures;
+    logic [31:0] data;
+    string       access = "read";
+    string       trial;
+    if (write)
+      access = "write";
+    trial = $sformatf("register %s, %s, %0d cycles before reg_ack", access,
+                      pulse_text("reg_rst_n", fall_fraction, rise_fraction == 0.0 ? 1 : 0,
+                                 rise_fraction, reg_period_ns),
+                      before_ack);
+
+    // reference access for the acknowledge cycle
+    repeat (6)
+      @(negedge reg_clk);
+    reg_req   = 1'b1;
+    reg_write = write;
+    reg_addr  = write ? SHORT_WORD : ID;
+    reg_wdata = value;
+    do begin
+      @(reg_sample);
+      latency++;
+    end while (reg_ack !== 1'b1 && latency < REG_TIMEOUT);
+    latency--;
+    @(negedge reg_clk);
+    reg_req = 1'b0;
+    repeat (6)
+      @(negedge reg_clk);
+
+    // the same access again, with the pulse ahead of its reg_ack
+    acks_before = acks;
+    reg_req   = 1'b1;
+    reg_wdata = ~value;
+    repeat (latency - before_ack)
+      @(posedge reg_clk);
+    #(offset_ns(fall_fraction, reg_period_ns));
+    reg_rst_n = 1'b0;
+    reg_req   = 1'b0;
+    acks_at_fall = acks;
+    acked_before_fall = acks != acks_before;
+    if (rise_fraction == 0.0)
+      @(posedge reg_clk);
+    else
+      #(offset_ns(rise_fraction, reg_period_ns) - offset_ns(fall_fraction, reg_period_ns));
+    reg_rst_n = 1'b1;
+    repeat (LEAVE_EDGES - 1)
+      @(posedge reg_clk);
+    if (acks != acks_at_fall)
+      fail($sformatf("short_reset, %s: reg_ack rose for the access in progress after the pulse", trial));
+    if (acked_before_fall)
+      $display("short_reset: note, %s: acknowledged before the fall", trial);
+
+    // request in the first cycle after the reset
+    acks_before = acks;
+    reg_write_word(SHORT_WORD, value ^ 32'h0015_5555);
+    repeat (4)
+      @(negedge reg_clk);
+    if (acks != acks_before + 1)
+      fail($sformatf("short_reset, %s: %0d acknowledges for the write after the reset, 1 expected",
+                     trial, acks - acks_before));
+    reg_expect(SHORT_WORD, (value ^ 32'h0015_5555) & 32'h001F_FFFF, "table word written after a short register reset");
+    short_trial_done(3, failures_before, trial);
+  endtask
+
+  // Pulses of one to five clk cycles that hold clk edges, and pulses that
+  // hold none, some rising together with an edge. Each pulse meets each
+  // class at two phases, rotated over the pulses.
+  task automatic test_short_reset();
+    real fall_fractions[$] = '{0.2, 0.6, 0.85, 0.3, 0.7, 0.5, 0.1, 0.4, 0.8, 0.25};
+    int  pulse_edges[$]    = '{0,   1,   0,    1,   2,   2,   3,   3,   5,   5};
+    real rise_fractions[$] = '{0.7, 0.0, 0.95, 0.3, 0.0, 0.5, 0.0, 0.4, 0.0, 0.25};
+    int  before_results[$] = '{1, 2, 3, 4, 0};
+    int  leads[$]          = '{1, 0, -1};
+    int  control_leads[$]  = '{0, 1, 2};
+    real reg_falls[$]      = '{0.2, 0.6, 0.85};
+    real reg_rises[$]      = '{0.7, 0.0, 0.95};
+    int  latency;
+    realtime start_time    = $realtime;
+    short_trials   = 0;
+    short_failures = 0;
+    short_class_trials = '{0, 0, 0, 0};
+    load_vectors("random.vec");
+    short_enable();
+    wait_idle();
+    issue_vector(SHORT_VECTOR);
+    wait_idle();
+    latency = last_latency;
+    reg_write_word(PARITY_ERRORS, 32'h0000_05A5);
+
+    foreach (fall_fractions[pulse]) begin
+      real fall = fall_fractions[pulse];
+      int  held = pulse_edges[pulse];
+      real rise = rise_fractions[pulse];
+      for (int phase = 0; phase < 2; phase++) begin
+        int before_result = before_results[(pulse + 2 * phase) % 5];
+        short_operation_trial(fall, held, rise, before_result > 0 ? before_result : latency / 2, latency);
+        short_control_trial(fall, held, rise, 1'b1, control_leads[(pulse + phase) % 3]);
+        short_issue_trial(fall, held, rise, leads[(pulse + phase) % 3], 1 + pulse % 7);
+        short_control_trial(fall, held, rise, 1'b0, control_leads[(pulse + phase + 1) % 3]);
+      end
+    end
+    reg_expect(PARITY_ERRORS, 32'h0, "PARITY_ERRORS after short core resets");
+
+    foreach (reg_falls[pulse])
+      for (int before_ack = 1; before_ack <= 4; before_ack++)
+        for (int write = 0; write < 2; write++)
+          short_reg_trial(reg_falls[pulse], reg_rises[pulse], before_ack, write[0],
+                          32'h000A_5A5A + 32'(before_ack));
+    reg_write_word(SHORT_WORD, 32'h0);
+    short_enable();
+
+    $display("short_reset: %0d trials, %0d failed (operation %0d, issue %0d, CONTROL write %0d, register %0d), reg_clk %0.3f ns, %0.1f ns",
+             short_trials, short_failures, short_class_trials[0], short_class_trials[1],
+             short_class_trials[2], short_class_trials[3], reg_period_ns, $realtime - start_time);
   endtask
 
   // --------------------------------------------------------------------------
@@ -1789,6 +2167,11 @@
     edge_number        = 0;
     core_checking      = 1'b0;
     core_low_edges     = 0;
+    core_strobe_time   = 0;
+    core_reset_pending = 1'b0;
+    core_fall_edge     = -1;
+    core_leave_first   = NEVER;
+    core_leave_last    = NEVER;
     outputs_cleared    = 1'b0;
     enable_state       = DISABLED;
     last_progress_edge = 0;
@@ -1850,6 +2233,7 @@
       "workload":      test_workload();
       "test_mode":     test_test_mode();
       "reset_overlap": test_reset_overlap();
+      "short_reset":   test_short_reset();
       default:         fail($sformatf("unknown test %s", test));
     endcase
 
diff -ruN a/tests/unit/regs/regs_harness.sv b/tests/unit/regs/regs_harness.sv
--- a/tests/unit/regs/regs_harness.sv
+++ b/tests/unit/regs/regs_harness.sv
@@ -32,17 +32,15 @@
 );
 
   // Resets
-  logic core_rst_n_async;
   logic core_rst;
   logic core_in_reset;
-  logic reg_rst_n_async;
   logic reg_rst;
+  logic reg_in_reset;
 
   dfdiv_reset_sync u_core_reset (
     .clk         (clk),
     .rst_n_in    (rst_n),
     .test_mode   (test_mode),
-    .rst_n_async (core_rst_n_async),
     .rst         (core_rst),
     .in_reset    (core_in_reset)
   );
@@ -51,9 +49,8 @@
     .clk         (reg_clk),
     .rst_n_in    (reg_rst_n),
     .test_mode   (test_mode),
-    .rst_n_async (reg_rst_n_async),
     .rst         (reg_rst),
-    .in_reset    ()
+    .in_reset    (reg_in_reset)
   );
 
   // Register domain
@@ -74,7 +71,7 @@
   dfdiv_regport u_regport (
     .reg_clk         (reg_clk),
     .rst             (reg_rst),
-    .rst_n_async     (reg_rst_n_async),
+    .in_reset        (reg_in_reset),
     .core_in_reset   (core_in_reset),
     .reg_req         (reg_req),
     .reg_write       (reg_write),
