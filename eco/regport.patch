# ============================================================================
# regport.patch
# Register-port handshake of release 1.2
# ============================================================================

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -38,7 +38,9 @@
       "+test=parity +reg_period_ns=2",
       "+test=workload +reg_period_ns=2",
       "+test=test_mode",
-      "+test=test_mode +reg_period_ns=2"
+      "+test=test_mode +reg_period_ns=2",
+      "+test=reset_overlap +reg_period_ns=0.851 +overlap_step_ps=1810",
+      "+test=reset_overlap +reg_period_ns=0.3 +overlap_leads=6 +overlap_step_ps=1610"
     ],
     "timescale": "1ns/1ps"
   },
diff -ruN a/rtl/dfdiv.sv b/rtl/dfdiv.sv
--- a/rtl/dfdiv.sv
+++ b/rtl/dfdiv.sv
@@ -200,6 +200,10 @@
   logic [31:0] hs_rdata;
   logic        hs_req_core;
   logic        hs_ack_reg;
+  logic        hs_flush;
+  logic        hs_flush_core;
+  logic        hs_flushed;
+  logic        hs_flushed_reg;
   logic        busy;
   logic        parity_error_event;
   logic        tbl_req;
@@ -226,7 +230,9 @@
     .hs_addr       (hs_addr),
     .hs_wdata      (hs_wdata),
     .hs_ack        (hs_ack_reg),
-    .hs_rdata      (hs_rdata)
+    .hs_rdata      (hs_rdata),
+    .hs_flush      (hs_flush),
+    .hs_flushed    (hs_flushed_reg)
   );
 
   dfdiv_sync u_sync_request (
@@ -243,6 +249,20 @@
     .q   (hs_ack_reg)
   );
 
+  dfdiv_sync u_sync_flush (
+    .clk (clk),
+    .rst (1'b0),
+    .d   (hs_flush),
+    .q   (hs_flush_core)
+  );
+
+  dfdiv_sync u_sync_flushed (
+    .clk (reg_clk),
+    .rst (1'b0),
+    .d   (hs_flushed),
+    .q   (hs_flushed_reg)
+  );
+
   dfdiv_regbank u_regbank (
     .clk                (clk),
     .rst                (rst),
@@ -252,6 +272,8 @@
     .hs_wdata           (hs_wdata),
     .hs_ack             (hs_ack),
     .hs_rdata           (hs_rdata),
+    .hs_flush           (hs_flush_core),
+    .hs_flushed         (hs_flushed),
     .enable             (register_enable),
     .busy               (busy),
     .parity_error_event (parity_error_event),
diff -ruN a/rtl/dfdiv_regbank.sv b/rtl/dfdiv_regbank.sv
--- a/rtl/dfdiv_regbank.sv
+++ b/rtl/dfdiv_regbank.sv
@@ -13,6 +13,8 @@
   input  logic [31:0] hs_wdata,
   output logic        hs_ack,
   output logic [31:0] hs_rdata,
+  input  logic        hs_flush,
+  output logic        hs_flushed,
 
   output logic        enable,
   input  logic        busy,
@@ -45,8 +47,9 @@
 
   // Address decode
   // hs_addr and hs_wdata come from the register clock domain. They have been
-  // stable for at least the two synchronizer cycles when request_new rises.
-  assign request_new = hs_req && !hs_ack && !tbl_req;
+  // stable for at least the two synchronizer cycles when request_new rises,
+  // and stay so until a flush after the request has been echoed.
+  assign request_new = hs_req && !hs_ack && !tbl_req && !hs_flush && !hs_flushed;
   assign recip_hit   = hs_addr[13:8] == 6'h10;
   assign root_hit    = hs_addr[13:9] == 5'h10;
   assign table_hit   = recip_hit || root_hit;
@@ -81,6 +84,19 @@
     end
   end
 
+  // Flush echo
+  // Raised once the side is idle with the request withdrawn, so that nothing
+  // taken before the flush can answer a request raised after it, and
+  // lowered only when the flush falls. Neither it nor the flush synchronizer
+  // has a reset. Cleared in reset while the synchronized flush was still
+  // high, it rose a second time for a flush already answered.
+  always_ff @(posedge clk) begin
+    if (!hs_flush)
+      hs_flushed <= 1'b0;
+    else if (!hs_req && !hs_ack && !tbl_req)
+      hs_flushed <= 1'b1;
+  end
+
   always_ff @(posedge clk) begin
     if (request_new && table_hit) begin
       tbl_write <= hs_write;
diff -ruN a/rtl/dfdiv_regport.sv b/rtl/dfdiv_regport.sv
--- a/rtl/dfdiv_regport.sv
+++ b/rtl/dfdiv_regport.sv
@@ -21,42 +21,73 @@
   output logic [13:0] hs_addr,
   output logic [31:0] hs_wdata,
   input  logic        hs_ack,
-  input  logic [31:0] hs_rdata
+  input  logic [31:0] hs_rdata,
+  output logic        hs_flush,
+  input  logic        hs_flushed
 );
 
   logic        ack_reg;
   logic [31:0] rdata_reg;
+  logic        linked;
+  logic        flush_due;
+  logic        core_reset_seen;
+  logic        core_restart;
+  logic        restart;
   logic        start;
   logic        finish;
-  logic        core_reset_seen;
-  logic        abandoned;
 
-  // Handshake sequence
-  // A request is raised only once the acknowledge of the previous one has
-  // been seen low, and the reg_req cycle after reg_ack counts as a new one.
-  assign start  = !rst && !hs_req && reg_req && !ack_reg && !hs_ack;
-  assign finish = hs_req && hs_ack;
-
-  // A reset of this domain alone does not cut a handshake short. The request
-  // stays up until its acknowledge arrives, and that acknowledge is dropped.
-  // Dropping hs_req at once left the acknowledge on its way, and the next
-  // request took it as its own, with the old read data. hs_req is cleared
-  // only while the core domain is in reset too, as at power-up.
+  // Link states
+  // linked: requests flow. hs_flush high: the core is asked to drain and
+  // echo hs_flushed. Both low: waiting for the echo to fall.
+  // Either reset withdraws the request and raises a flush, and a request is
+  // raised again only after the core has echoed the flush and dropped the
+  // echo. The core takes nothing in between, so the first hs_ack after a
+  // raise belongs to that raise.
+  // A flush is raised only while the echo is seen low, and held until its
+  // echo comes, so that flushes and echoes pair one to one. Raised under the
+  // tail of an earlier echo, or dropped in a reset before its echo, a flush
+  // took the echo of another, and the port re-linked before the core had
+  // drained. A flush that has to wait for the echo to fall is kept due.
+  // With both domains in reset the flush is raised at once, which also gives
+  // it a value at power-up. No echo can then be pending from a flush that
+  // was followed by a request, since none starts while core_reset_seen is set.
+  // A core reset seen during a flush does not restart it, or the flag that
+  // it sets would never be cleared.
+  assign core_restart = core_reset_seen && !hs_flush;
+  assign restart      = rst || core_restart;
+  assign start        = linked && !restart && reg_req && !hs_req && !ack_reg && !hs_ack;
+  assign finish       = hs_req && hs_ack && !restart;
+
   always_ff @(posedge reg_clk) begin
-    if (rst && core_reset_seen) begin
+    if (rst) begin
       hs_req    <= 1'b0;
+      hs_flush  <= core_reset_seen || hs_flush || !hs_flushed;
+      flush_due <= !core_reset_seen && !hs_flush && hs_flushed;
+      linked    <= 1'b0;
       ack_reg   <= 1'b0;
-      abandoned <= 1'b0;
     end else begin
-      ack_reg <= finish && !rst && !abandoned;
-      if (start)
-        hs_req <= 1'b1;
-      else if (finish)
-        hs_req <= 1'b0;
-      if (finish)
-        abandoned <= 1'b0;
-      else if (rst && hs_req)
-        abandoned <= 1'b1;
+      if (core_restart) begin
+        hs_req  <= 1'b0;
+        linked  <= 1'b0;
+        ack_reg <= 1'b0;
+      end else begin
+        ack_reg <= finish;
+        if (start)
+          hs_req <= 1'b1;
+        else if (finish)
+          hs_req <= 1'b0;
+        if (!hs_flush && !flush_due && !hs_flushed && !hs_ack)
+          linked <= 1'b1;
+      end
+
+      if (hs_flush && hs_flushed) begin
+        hs_flush <= 1'b0;
+      end else if (!hs_flush && (flush_due || core_restart) && !hs_flushed) begin
+        hs_flush  <= 1'b1;
+        flush_due <= 1'b0;
+      end else if (core_restart) begin
+        flush_due <= 1'b1;
+      end
     end
   end
 
@@ -77,14 +108,14 @@
   end
 
   // Core reset catcher
-  // Set asynchronously by any core reset, however short, and cleared when a
-  // request is raised. An acknowledge that arrives after a core reset may
-  // belong to an access the reset has undone, so it is suppressed and the
-  // still-pending request is raised again.
+  // Set asynchronously by any core reset, however short, and cleared when
+  // the flush that it started has been echoed. Until then reg_ack is held
+  // low, and the request that the requester still holds is raised again once
+  // the link is back.
   always_ff @(posedge reg_clk or posedge core_in_reset) begin
     if (core_in_reset)
       core_reset_seen <= 1'b1;
-    else if (start)
+    else if (!rst && hs_flush && hs_flushed)
       core_reset_seen <= 1'b0;
   end
 
diff -ruN a/tb/dfdiv_tb.sv b/tb/dfdiv_tb.sv
--- a/tb/dfdiv_tb.sv
+++ b/tb/dfdiv_tb.sv
@@ -19,6 +19,8 @@
   localparam int LEAVE_EDGES    = 5;
   localparam int DIV128_BOUND   = 90;
   localparam int REG_TIMEOUT    = 100;
+  localparam int RELINK_CLK     = 30;
+  localparam int RELINK_REG_CLK = 16;
   localparam int RESULT_TIMEOUT = 2000;
   localparam int STALL_LIMIT    = 5000;
   localparam int KILL_READY     = 3;
@@ -374,17 +376,22 @@
   logic    previous_ack;
   realtime core_fall_time;
   realtime core_rise_time;
+  realtime reg_rise_time;
   int      acks;
 
   always @(negedge rst_n) core_fall_time = $realtime;
   always @(posedge rst_n) core_rise_time = $realtime;
+  always @(posedge reg_rst_n) reg_rise_time = $realtime;
 
   // The register domain may still acknowledge an access that was under way
-  // when rst_n fell, until the core reset has passed both synchronizers.
+  // when rst_n fell, until the core reset has passed both synchronizers. That
+  // holds for a pulse shorter than the synchronizers as well, so the window
+  // after the fall is kept when rst_n has already risen.
   function automatic bit core_blocks_ack();
+    bit seen = $realtime - core_fall_time > 4 * clk_period_ns + 3 * reg_period_ns;
     if (rst_n !== 1'b1)
-      return $realtime - core_fall_time > 4 * clk_period_ns + 3 * reg_period_ns;
-    return core_rise_time > core_fall_time && $realtime - core_rise_time < 4 * clk_period_ns;
+      return seen;
+    return seen && core_rise_time > core_fall_time && $realtime - core_rise_time < 4 * clk_period_ns;
   endfunction
 
   always @(reg_sample) begin : reg_monitor
@@ -419,33 +426,68 @@
     previous_ack = reg_ack;
   end
 
+  // reg_ack and reg_rdata must be zero while reg_rst_n is low, between edges
+  // too, so they are checked 1 ps after every change of the three.
+  always @(reg_rst_n or reg_ack or reg_rdata) begin : reg_reset_outputs
+    #0.001;
+    if (reg_rst_n === 1'b0 && (reg_ack !== 1'b0 || reg_rdata !== '0))
+      fail($sformatf("reg_ack %b and reg_rdata %h while reg_rst_n is low", reg_ack, reg_rdata));
+  end
+
   // --------------------------------------------------------------------------
   // Register access
   // --------------------------------------------------------------------------
 
+  // A requester waits the longer of REG_TIMEOUT reg_clk cycles and the
+  // re-link bound of RELINK_CLK clk plus RELINK_REG_CLK reg_clk cycles. The
+  // wait starts with the request and starts again when the later domain leaves
+  // reset, taken as LEAVE_EDGES edges of its clock after its pin rises. No
+  // limit runs while either pin is low.
+  function automatic real reg_ack_limit_ns();
+    real cycles = REG_TIMEOUT * reg_period_ns;
+    real relink = RELINK_CLK * clk_period_ns + RELINK_REG_CLK * reg_period_ns;
+    return cycles > relink ? cycles : relink;
+  endfunction
+
+  function automatic bit reg_ack_overdue(input realtime request_time);
+    realtime start      = request_time;
+    realtime core_leave = core_rise_time + LEAVE_EDGES * clk_period_ns;
+    realtime reg_leave  = reg_rise_time + LEAVE_EDGES * reg_period_ns;
+    if (rst_n !== 1'b1 || reg_rst_n !== 1'b1)
+      return 1'b0;
+    if (core_leave > start)
+      start = core_leave;
+    if (reg_leave > start)
+      start = reg_leave;
+    return $realtime - start > reg_ack_limit_ns();
+  endfunction
+
+  function automatic string reg_ack_late();
+    return $sformatf("no reg_ack within %0.3f ns of the request or of both domains leaving reset",
+                     reg_ack_limit_ns());
+  endfunction
+
   // With hold_request set the requester keeps reg_req high from one access to
   // the next and only changes the address and data, as a bus bridge does.
   bit hold_request;
 
   task automatic reg_access(input bit write, input logic [13:0] address,
                             input logic [31:0] data, output logic [31:0] read_data);
-    int waited = 0;
+    realtime request_time;
     @(negedge reg_clk);
     reg_req   = 1'b1;
     reg_write = write;
     reg_addr  = address;
     reg_wdata = write ? data : $urandom();
+    request_time = $realtime;
     if (write && address == CONTROL)
       enable_state = CHANGING;
     forever begin
       @(reg_sample);
       if (reg_ack === 1'b1)
         break;
-      if (reg_rst_n === 1'b1 && rst_n === 1'b1)
-        waited++;
-      if (waited > REG_TIMEOUT) begin
-        fail($sformatf("no reg_ack within %0d cycles for %s of %h",
-                       REG_TIMEOUT, write ? "write" : "read", address));
+      if (reg_ack_overdue(request_time)) begin
+        fail($sformatf("%s for %s of %h", reg_ack_late(), write ? "write" : "read", address));
         break;
       end
     end
@@ -483,7 +525,7 @@
   // address and data just after the edge at which it samples reg_ack.
   task automatic bridge_access(input bit write, input logic [13:0] address,
                                input logic [31:0] data, output logic [31:0] read_data);
-    int waited = 0;
+    realtime request_time = $realtime;
     reg_req   = 1'b1;
     reg_write = write;
     reg_addr  = address;
@@ -492,10 +534,8 @@
       @(reg_sample);
       if (reg_ack === 1'b1)
         break;
-      waited++;
-      if (waited > REG_TIMEOUT) begin
-        fail($sformatf("bridge: no reg_ack within %0d cycles for %s of %h",
-                       REG_TIMEOUT, write ? "write" : "read", address));
+      if (reg_ack_overdue(request_time)) begin
+        fail($sformatf("bridge: %s for %s of %h", reg_ack_late(), write ? "write" : "read", address));
         break;
       end
     end
@@ -933,6 +973,38 @@
         fail($sformatf("no result for the operation issued %0d cycles after the reset", delay));
     end
 
+    // Issue at each cycle of a window after the reset
+    // Every round follows a decimal128 divide and varies the reset length
+    // and the issue cycle, so that a multiply still running from before the
+    // reset would meet the first multiply of the new operation.
+    for (int length = 0; length < 4; length++) begin
+      for (int delay = 16; delay < 48; delay++) begin
+        int results_before;
+        issue_vector(0);
+        wait_idle();
+        results_before = results;
+        rst_n = 1'b0;
+        fork
+          begin
+            wait_core_edges(CLEAR_EDGES + 14 + length);
+            rst_n = 1'b1;
+          end
+          begin
+            wait_core_edges(2);
+            enable_unit();
+          end
+          begin
+            wait_core_edges(CLEAR_EDGES + 14 + length + delay);
+            issue_vector(40 + delay % 16);
+          end
+        join
+        wait_idle();
+        if (results != results_before + 1)
+          fail($sformatf("no result for the operation issued %0d cycles after a reset of %0d cycles",
+                         delay, CLEAR_EDGES + 14 + length));
+      end
+    end
+
     // reset in mid-traffic, then the tables must still hold
     for (int round = 0; round < 4; round++) begin
       fork
@@ -1222,8 +1294,8 @@
   // requester then either drops reg_req or asks for PARITY_ERRORS in the
   // first cycle after the reset, which must return that register alone.
   task automatic reset_under_request(input bit move_on, input logic [31:0] counter);
-    int acks_before;
-    int waited = 0;
+    int      acks_before;
+    realtime request_time;
     @(negedge reg_clk);
     reg_req   = 1'b1;
     reg_write = 1'b0;
@@ -1235,13 +1307,13 @@
     acks_before = acks;
     if (move_on) begin
       reg_addr = PARITY_ERRORS;
+      request_time = $realtime;
       forever begin
         @(reg_sample);
         if (reg_ack === 1'b1)
           break;
-        waited++;
-        if (waited > REG_TIMEOUT) begin
-          fail("no reg_ack for the request made after a test-mode register reset");
+        if (reg_ack_overdue(request_time)) begin
+          fail($sformatf("%s for the request made after a test-mode register reset", reg_ack_late()));
           break;
         end
       end
@@ -1288,6 +1360,11 @@
   localparam logic [13:0] OVERLAP_SECOND_WORD = ROOT_TABLE + 14'd7;
   localparam logic [13:0] OVERLAP_THIRD_WORD  = ROOT_TABLE + 14'd300;
 
+  // A long pulse spans this many edges of its own clock and 0.3 of a period
+  // more, a short one lasts the 0.3 of a period alone.
+  localparam int OVERLAP_CORE_LONG = CLEAR_EDGES + 2;
+  localparam int OVERLAP_REG_LONG  = 3;
+
   // PARITY_ERRORS stays zero in this run, because no operation meets a bad
   // table word.
   function automatic logic [31:0] overlap_value(input logic [13:0] address);
@@ -1301,61 +1378,133 @@
     endcase
   endfunction
 
+  function automatic int overlap_width_ps(input bit long_pulse, input int long_edges,
+                                          input int period_ps);
+    return (long_pulse ? long_edges * period_ps : 0) + 3 * period_ps / 10;
+  endfunction
+
+  // Offsets of the rst_n fall from the reg_rst_n fall. They run from rst_n
+  // rising a period plus 2 ns before reg_rst_n falls to rst_n falling a period
+  // plus eight clk cycles after the last edge of the register-domain reset.
+  task automatic overlap_offsets(input int lead_edges, input bit core_long, input bit reg_long,
+                                 output int first_ps, output int last_ps);
+    int period_ps     = int'(reg_period_ns * 1000.0);
+    int clk_ps        = int'(clk_period_ns * 1000.0);
+    int reg_fall_ps   = lead_edges * period_ps + period_ps / 10;
+    int reg_width_ps  = overlap_width_ps(reg_long, OVERLAP_REG_LONG, period_ps);
+    int core_width_ps = overlap_width_ps(core_long, OVERLAP_CORE_LONG, clk_ps);
+    int reset_end_ps  = ((reg_fall_ps + reg_width_ps) / period_ps + 4) * period_ps - reg_fall_ps;
+    first_ps = -core_width_ps - period_ps - 2000;
+    last_ps  = reset_end_ps + period_ps + 8 * clk_ps;
+  endtask
+
   int overlap_trials;
   int overlap_failures;
+  int overlap_core_first;
+  int overlap_reg_first;
+  int overlap_together;
+  int overlap_core_short;
+  int overlap_core_edgeless;
+  int overlap_core_long;
+  int overlap_reg_short;
+  int overlap_reg_edgeless;
+  int overlap_reg_long;
+  int overlap_phase [4];
+
+  // edges of each clock while its own reset pin is low
+  int clk_edges_in_reset;
+  int clk_rises_in_reset;
+  int reg_clk_edges_in_reset;
+  int reg_clk_rises_in_reset;
+
+  always @(clk)
+    if (rst_n === 1'b0) begin
+      clk_edges_in_reset++;
+      clk_rises_in_reset += int'(clk === 1'b1);
+    end
+
+  always @(reg_clk)
+    if (reg_rst_n === 1'b0) begin
+      reg_clk_edges_in_reset++;
+      reg_clk_rises_in_reset += int'(reg_clk === 1'b1);
+    end
+
+  // phase of clk at each reg_rst_n fall, in quarters of its period
+  realtime clk_rise_time;
+
+  always @(posedge clk) clk_rise_time = $realtime;
+
+  task automatic count_overlap_phase();
+    int quarter = int'($floor(($realtime - clk_rise_time) * 4.0 / clk_period_ns));
+    overlap_phase[quarter < 0 ? 0 : quarter > 3 ? 3 : quarter]++;
+  endtask
 
   task automatic overlap_wait_ack(input string trial, input string what);
-    int waited = 0;
-    do begin
+    realtime request_time = $realtime;
+    do
       @(reg_sample);
-      waited++;
-    end while (reg_ack !== 1'b1 && waited <= REG_TIMEOUT);
+    while (reg_ack !== 1'b1 && !reg_ack_overdue(request_time));
     if (reg_ack !== 1'b1)
-      fail($sformatf("reset_overlap, %s: no reg_ack within %0d cycles for %s", trial, REG_TIMEOUT, what));
+      fail($sformatf("reset_overlap, %s: %s for %s", trial, reg_ack_late(), what));
   endtask
 
-  // A first read is raised, and a reg_rst_n pulse puts the register-domain
-  // reset on the edge lead_edges cycles after the read starts. A rst_n pulse
-  // comes skew_ps from that edge. The requester keeps reg_req high, moves to
-  // the second address in the first cycle after the reset and, after its
-  // reg_ack, to a third one. Each reg_ack must carry the data of the address
-  // then on the pins, and each of the last two requests gets exactly one.
-  task automatic overlap_trial(input int lead_edges, input int skew_ps, input logic [13:0] first,
+  // A first read is raised 2.5 cycles after the trial starts. reg_rst_n falls
+  // 0.1 of a period after an edge, so that the register-domain reset begins
+  // lead_edges cycles after the read starts, and rst_n falls delta_ps after
+  // reg_rst_n (before it when negative). Either pulse is short or long. The
+  // requester keeps reg_req high, moves to the second address in the first
+  // cycle after the register-domain reset and, after its reg_ack, to a third
+  // one. Each reg_ack must carry the data of the address then on the pins,
+  // and each of the last two requests gets exactly one.
+  task automatic overlap_trial(input int lead_edges, input bit core_long, input bit reg_long,
+                               input int delta_ps, input logic [13:0] first,
                                input logic [13:0] second);
     int    period_ps       = int'(reg_period_ns * 1000.0);
-    int    core_at_ps      = (lead_edges + 3) * period_ps + skew_ps;
+    int    clk_ps          = int'(clk_period_ns * 1000.0);
+    int    reg_fall_ps     = lead_edges * period_ps + period_ps / 10;
+    int    reg_width_ps    = overlap_width_ps(reg_long, OVERLAP_REG_LONG, period_ps);
+    int    core_width_ps   = overlap_width_ps(core_long, OVERLAP_CORE_LONG, clk_ps);
+    int    core_fall_ps    = reg_fall_ps + delta_ps;
+    int    early_edges     = core_fall_ps < 0 ? (period_ps - 1 - core_fall_ps) / period_ps : 0;
+    int    base_ps         = early_edges * period_ps;
+    int    move_edges      = (reg_fall_ps + reg_width_ps) / period_ps + 4;
+    int    core_edges      = clk_edges_in_reset;
+    int    core_rises      = clk_rises_in_reset;
+    int    reg_edges       = reg_clk_edges_in_reset;
+    int    reg_rises       = reg_clk_rises_in_reset;
     int    second_acks     = 0;
     int    third_acks      = 0;
     int    failures_before = failures;
     bit    done            = 1'b0;
-    string trial = $sformatf("read of %h, reset edge %0d cycles after it starts, rst_n %0d ps from that edge, then %h",
-                             first, lead_edges, skew_ps, second);
+    string trial           = $sformatf("read of %h then %h, reset edge %0d cycles after the read starts, reg_rst_n low %0d ps, rst_n low %0d ps falling %0d ps from reg_rst_n",
+                                       first, second, lead_edges, reg_width_ps, core_width_ps, delta_ps);
     overlap_trials++;
     @(posedge reg_clk);
     fork
       begin
-        #(core_at_ps / 1000.0);
+        #((base_ps + core_fall_ps) / 1000.0);
         rst_n = 1'b0;
-        #0.3;
+        #(core_width_ps / 1000.0);
         rst_n = 1'b1;
       end
 
-      // Fall and rise both lie inside one reg_clk period, which gives the
-      // shortest synchronous reset, two edges long.
       begin
-        #(lead_edges * period_ps / 1000.0 + offset_ns(0.1, reg_period_ns));
+        #((base_ps + reg_fall_ps) / 1000.0);
         reg_rst_n = 1'b0;
-        #(offset_ns(0.3, reg_period_ns));
+        count_overlap_phase();
+        #(reg_width_ps / 1000.0);
         reg_rst_n = 1'b1;
       end
 
+      // The register-domain reset ends at the fourth edge after the release,
+      // and the second address comes at the falling edge after it.
       begin
-        repeat (3)
+        repeat (early_edges + 3)
           @(negedge reg_clk);
         reg_req   = 1'b1;
         reg_write = 1'b0;
         reg_addr  = first;
-        repeat (lead_edges + 2)
+        repeat (move_edges - 2)
           @(negedge reg_clk);
         reg_addr = second;
         overlap_wait_ack(trial, "the request in the first cycle after the reset");
@@ -1390,32 +1539,108 @@
                      trial, second_acks, third_acks));
     if (failures != failures_before)
       overlap_failures++;
+
+    // grid tally
+    if (core_fall_ps < reg_fall_ps)
+      overlap_core_first++;
+    if (core_fall_ps > reg_fall_ps)
+      overlap_reg_first++;
+    if (core_fall_ps < reg_fall_ps + reg_width_ps && reg_fall_ps < core_fall_ps + core_width_ps)
+      overlap_together++;
+    core_edges = clk_edges_in_reset - core_edges;
+    core_rises = clk_rises_in_reset - core_rises;
+    reg_edges  = reg_clk_edges_in_reset - reg_edges;
+    reg_rises  = reg_clk_rises_in_reset - reg_rises;
+    if (core_width_ps < clk_ps) begin
+      overlap_core_short++;
+      overlap_core_edgeless += int'(core_edges == 0);
+    end
+    if (reg_width_ps < period_ps) begin
+      overlap_reg_short++;
+      overlap_reg_edgeless += int'(reg_edges == 0);
+    end
+    overlap_core_long += int'(core_rises > 1);
+    overlap_reg_long  += int'(reg_rises > 1);
+
+    // a late rst_n must run out before the next trial
+    while ($realtime - core_rise_time < (LEAVE_EDGES + 2) * clk_period_ns)
+      @(negedge clk);
   endtask
 
-  // The reset edge falls 1 to 4 cycles after the read starts, and rst_n is
-  // swept from a period plus 8 ns before that edge to a period plus 1 ns
-  // after it. That takes the re-run read and its acknowledge across both
-  // edges of the synchronous reset. The step and the first point of the
-  // grid can be set with +overlap_step_ps and +overlap_first_ps.
+  // Each trial places reg_rst_n at one of the leads and rst_n at one offset
+  // from it, with a short or a long pulse on each pin. The leads run from 1
+  // to 3 plus six clk cycles in reg_clk cycles, which takes the reset from
+  // the start of the first read to its acknowledge. A trial lasts about 34
+  // reg_clk and 20 clk cycles, and the run time follows the edges of both
+  // clocks, so the default step is set for OVERLAP_BUDGET_EDGES in all. That
+  // is 30 to 45 s at the RTL whatever the clocks. +overlap_step_ps and
+  // +overlap_leads set the step and the last lead, and +overlap_first_ps
+  // shifts every offset.
+  localparam real OVERLAP_BUDGET_EDGES = 850_000.0;
+
   task automatic test_reset_overlap();
     int period_ps = int'(reg_period_ns * 1000.0);
+    int clk_ps    = int'(clk_period_ns * 1000.0);
     int step_ps;
-    int first_ps;
+    int shift_ps;
+    int last_lead;
+    longint span_ps = 0;
     logic [13:0] firsts[2]  = '{ID, OVERLAP_FIRST_WORD};
     logic [13:0] seconds[2] = '{PARITY_ERRORS, OVERLAP_SECOND_WORD};
-    if (!$value$plusargs("overlap_step_ps=%d", step_ps))
-      step_ps = 100;
-    if (!$value$plusargs("overlap_first_ps=%d", first_ps))
-      first_ps = 0;
-    overlap_trials   = 0;
-    overlap_failures = 0;
-
-    for (int lead_edges = 1; lead_edges <= 4; lead_edges++)
-      for (int skew_ps = first_ps - period_ps - 8000; skew_ps <= period_ps + 1000; skew_ps += step_ps)
-        foreach (firsts[pair])
-          if ((lead_edges + 3) * period_ps + skew_ps >= 0)
-            overlap_trial(lead_edges, skew_ps, firsts[pair], seconds[pair]);
+    if (!$value$plusargs("overlap_leads=%d", last_lead))
+      last_lead = 3 + (6 * clk_ps + period_ps - 1) / period_ps;
+    if (!$value$plusargs("overlap_first_ps=%d", shift_ps))
+      shift_ps = 0;
+    if (!$value$plusargs("overlap_step_ps=%d", step_ps)) begin
+      real trial_edges = 34.0 * period_ps / clk_ps + 54.0 + 20.0 * clk_ps / period_ps;
+      for (int lead_edges = 1; lead_edges <= last_lead; lead_edges++)
+        for (int kinds = 0; kinds < 4; kinds++) begin
+          int first_ps;
+          int last_ps;
+          overlap_offsets(lead_edges, kinds[1], kinds[0], first_ps, last_ps);
+          span_ps += $size(firsts) * (last_ps - first_ps);
+        end
+      step_ps = 10 * int'($ceil(span_ps * trial_edges / OVERLAP_BUDGET_EDGES / 10.0));
+      if (step_ps < 10)
+        step_ps = 10;
+    end
+    $display("reset_overlap: leads 1 to %0d reg_clk cycles, rst_n offsets every %0d ps shifted by %0d ps",
+             last_lead, step_ps, shift_ps);
+    overlap_trials        = 0;
+    overlap_failures      = 0;
+    overlap_core_first    = 0;
+    overlap_reg_first     = 0;
+    overlap_together      = 0;
+    overlap_core_short    = 0;
+    overlap_core_edgeless = 0;
+    overlap_core_long     = 0;
+    overlap_reg_short     = 0;
+    overlap_reg_edgeless  = 0;
+    overlap_reg_long      = 0;
+    overlap_phase         = '{0, 0, 0, 0};
+
+    for (int lead_edges = 1; lead_edges <= last_lead; lead_edges++)
+      for (int kinds = 0; kinds < 4; kinds++) begin
+        int first_ps;
+        int last_ps;
+        overlap_offsets(lead_edges, kinds[1], kinds[0], first_ps, last_ps);
+        for (int delta_ps = first_ps + shift_ps; delta_ps <= last_ps; delta_ps += step_ps)
+          foreach (firsts[pair])
+            overlap_trial(lead_edges, kinds[1], kinds[0], delta_ps, firsts[pair], seconds[pair]);
+      end
     $display("reset_overlap: %0d trials, %0d failed", overlap_trials, overlap_failures);
+    $display("reset_overlap: rst_n first in %0d, reg_rst_n first in %0d, both low together in %0d",
+             overlap_core_first, overlap_reg_first, overlap_together);
+    $display("reset_overlap: rst_n short in %0d (no clk edge in %0d), over two rising clk edges or more in %0d",
+             overlap_core_short, overlap_core_edgeless, overlap_core_long);
+    $display("reset_overlap: reg_rst_n short in %0d (no reg_clk edge in %0d), over two rising reg_clk edges or more in %0d",
+             overlap_reg_short, overlap_reg_edgeless, overlap_reg_long);
+    $display("reset_overlap: reg_rst_n falls in quarters 1 to 4 of the clk cycle in %0d, %0d, %0d and %0d",
+             overlap_phase[0], overlap_phase[1], overlap_phase[2], overlap_phase[3]);
+    if (overlap_core_first == 0 || overlap_reg_first == 0 || overlap_together == 0 ||
+        overlap_core_edgeless == 0 || overlap_core_long == 0 ||
+        overlap_reg_edgeless == 0 || overlap_reg_long == 0)
+      fail("reset_overlap: the grid misses an order or a pulse length");
 
     enable_unit();
     load_vectors("random.vec");
@@ -1500,6 +1725,7 @@
     previous_ack       = 1'b0;
     core_fall_time     = 0;
     core_rise_time     = 0;
+    reg_rise_time      = 0;
     acks               = 0;
     hold_request       = 1'b0;
     hold_valid         = 1'b0;
diff -ruN a/tests/mutants/prove.py b/tests/mutants/prove.py
--- a/tests/mutants/prove.py
+++ b/tests/mutants/prove.py
@@ -99,6 +99,47 @@
 endmodule
 """
 
+# Once reg_clk has started, each of its phases lasts LOW to HIGH steps. clk
+# takes two steps a period, so the reg_clk period lies between LOW and HIGH
+# clk periods, in any phase to clk.
+REG_CLOCK_CHECK = """
+module reg_clock_check (input reg_clk);
+  reg [3:0] count = 4'd0;
+  reg previous = 1'b0;
+  reg started = 1'b0;
+  always @($global_clock) begin
+    previous <= reg_clk;
+    if (reg_clk != previous) begin
+      count <= 4'd1;
+      started <= 1'b1;
+    end else if (count != 4'd15)
+      count <= count + 4'd1;
+  end
+  always @* begin
+    if (started && count < 4'd{low})
+      assume (reg_clk == previous);
+    if (started && count >= 4'd{high})
+      assume (reg_clk != previous);
+  end
+endmodule
+"""
+
+# Both reset pins are held low for the first 15 steps, as the Integration
+# note asks at power-up. From the zero start alone the core's reset pipeline
+# pulses rst without any core reset at the pin, which no real power-up does,
+# and which the register side is not built to notice.
+POWER_UP_CHECK = """
+module power_up_check (input rst_n, input reg_rst_n);
+  reg [3:0] steps = 4'd0;
+  always @($global_clock)
+    if (steps != 4'd15)
+      steps <= steps + 4'd1;
+  always @*
+    if (steps != 4'd15)
+      assume (!rst_n && !reg_rst_n);
+endmodule
+"""
+
 HARNESSES = {
     "111": {
         "change": "u_unpack.round_below_zero loaded in every cycle",
@@ -199,10 +240,17 @@
 
 # Mutant 108 inverts the load condition of rdata_reg, which then loads at
 # every reg_clk edge but the one that finishes the handshake. Its only reader
-# is reg_rdata. This harness does not prove, because the base case finds
-# traces in which a request finishes on an acknowledge that is not its own.
+# is reg_rdata. These harnesses run PDR, because k-induction stops at
+# UNKNOWN. Before the flush echo was held through a core reset, PDR found a
+# port difference within 50 steps: a core reset cleared the echo while the
+# synchronized flush was still high, the core echoed the same flush again
+# after the register side had re-linked, and a later flush ended at once on
+# that second echo while the core still answered a withdrawn request. They
+# start with both resets held, as at power-up.
 READ_DATA_CHECKS = """
   // Read data at the port
+  power_up_check u_power_up (.rst_n (rst_n), .reg_rst_n (reg_rst_n));
+
   always_comb begin
     cover (u_regport.rdata_reg != u_regport.rdata_reg_mutant);
     assert ((reg_ack ? u_regport.rdata_reg_mutant : 32'd0) == reg_rdata);
@@ -213,6 +261,7 @@
     "change": "u_regport.finish inverted as the load condition of rdata_reg",
     "claim": "the ports equal the original's",
     "depth": 12,
+    "engine": "abc pdr",
     "edits": [
         ("dfdiv_regport.sv",
          "  // Core reset catcher\n",
@@ -232,12 +281,38 @@
     "change": HARNESSES["108"]["change"] + ", test_mode at 0",
     "claim": "the ports equal the original's",
     "depth": 26,
+    "engine": "abc pdr",
     "edits": HARNESSES["108"]["edits"][:1] + [
         ("dfdiv.sv", "\nendmodule",
          READ_DATA_CHECKS + PROOF_CHECKS.replace("assume (!scan_en);", "assume (!scan_en);\n    assume (!test_mode);")),
     ],
 }
 
+# The same with reg_clk phases of 2 to 12 steps, which covers the bench's
+# reg_clk of 2 ns and the specification's ratio of the two clocks.
+BOUNDED_CHECKS = PROOF_CHECKS.replace(
+    "  clock_toggle_check u_clock_check (.clk (clk));\n",
+    "  clock_toggle_check u_clock_check (.clk (clk));\n"
+    "  reg_clock_check u_reg_clock_check (.reg_clk (reg_clk));\n")
+
+HARNESSES["108-bounded"] = {
+    "change": HARNESSES["108"]["change"] + ", reg_clk of 2 to 12 clk periods",
+    "claim": "the ports equal the original's",
+    "depth": 12,
+    "engine": "abc pdr",
+    "reg_clock": (2, 12),
+    "edits": HARNESSES["108"]["edits"][:1] + [("dfdiv.sv", "\nendmodule", READ_DATA_CHECKS + BOUNDED_CHECKS)],
+}
+
+# A control that must fail. Its shadow loads only when a request starts and
+# keeps the word of the request before.
+HARNESSES["108-bounded-control"] = {
+    **HARNESSES["108-bounded"],
+    "change": "control, rdata_reg loaded when a request starts",
+    "edits": [(name, old, new.replace("if (!finish)", "if (start)"))
+              for name, old, new in HARNESSES["108-bounded"]["edits"]],
+}
+
 # A control that must fail. Its shadow takes the inverted value, which the
 # round unit does read.
 HARNESSES["111-control"] = {
@@ -282,7 +357,11 @@
         (rtl / name).write_text(GENERATED.format(name=name) + texts[name])
         files.append(rtl / name)
     (rtl / "fakeram7_64x21.v").write_text(SRAM_STUB)
-    (rtl / "clock_toggle_check.v").write_text(CLOCK_CHECK)
+    checks = CLOCK_CHECK + POWER_UP_CHECK
+    if "reg_clock" in spec:
+        low, high = spec["reg_clock"]
+        checks += REG_CLOCK_CHECK.format(low=low, high=high)
+    (rtl / "clock_toggle_check.v").write_text(checks)
     shutil.copy(ROOT / "tb" / "models" / "ICGx1_ASAP7_75t_R.v", rtl)
     files += [rtl / "ICGx1_ASAP7_75t_R.v", rtl / "fakeram7_64x21.v", rtl / "clock_toggle_check.v"]
     return files
@@ -294,14 +373,17 @@
 
 # Registers start at zero, as in the sign-off check's own proofs. The
 # multiplier's assertions are dropped, because they are no part of the claim
-# and are not inductive on their own.
+# and are not inductive on their own. A trace from ABC is written by the
+# Yosys simulator, because replaying it in the SMT solver takes longer than
+# the search on this design.
 def write_job(folder, files, depth, engine, mode):
     sources = " ".join(path.name for path in files if path.name != "clock_toggle_check.v")
+    trace_option = "vcd_sim on\n" if engine.startswith("abc") else ""
     job = f"""[options]
 mode {mode}
 depth {depth}
 multiclock on
-
+{trace_option}
 [engines]
 {engine}
 
@@ -340,7 +422,7 @@
     parser.add_argument("mutants", nargs="*", default=["111", "105"])
     parser.add_argument("--work", default=str(ROOT / "build" / "mutants" / "proofs"))
     parser.add_argument("--depth", type=int, help="steps of the induction, or of the search with --cover")
-    parser.add_argument("--engine", default="smtbmc yices")
+    parser.add_argument("--engine", help="SBY engine, by default the harness's own or smtbmc yices")
     parser.add_argument("--timeout", type=int, default=3600)
     parser.add_argument("--cover", action="store_true",
                         help="only show that the registers can differ, within --depth steps")
@@ -356,7 +438,9 @@
         folder.mkdir(parents=True, exist_ok=True)
         files = build_harness(mutant, folder)
         depth = arguments.depth or (24 if arguments.cover else HARNESSES[mutant]["depth"])
-        job = write_job(folder, files, depth, arguments.engine, "cover" if arguments.cover else "prove")
+        engine = arguments.engine or ("smtbmc yices" if arguments.cover
+                                      else HARNESSES[mutant].get("engine", "smtbmc yices"))
+        job = write_job(folder, files, depth, engine, "cover" if arguments.cover else "prove")
         status, _ = run_job(job, arguments.timeout)
         change = HARNESSES[mutant]["change"]
         if arguments.cover:
diff -ruN a/tests/unit/regs/regs_harness.sv b/tests/unit/regs/regs_harness.sv
--- a/tests/unit/regs/regs_harness.sv
+++ b/tests/unit/regs/regs_harness.sv
@@ -62,6 +62,10 @@
   logic [31:0] hs_rdata;
   logic        hs_req_core;
   logic        hs_ack_reg;
+  logic        hs_flush;
+  logic        hs_flush_core;
+  logic        hs_flushed;
+  logic        hs_flushed_reg;
 
   dfdiv_regport u_regport (
     .reg_clk       (reg_clk),
@@ -79,7 +83,9 @@
     .hs_addr       (hs_addr),
     .hs_wdata      (hs_wdata),
     .hs_ack        (hs_ack_reg),
-    .hs_rdata      (hs_rdata)
+    .hs_rdata      (hs_rdata),
+    .hs_flush      (hs_flush),
+    .hs_flushed    (hs_flushed_reg)
   );
 
   // Crossings
@@ -97,6 +103,20 @@
     .q   (hs_ack_reg)
   );
 
+  dfdiv_sync u_sync_flush (
+    .clk (clk),
+    .rst (1'b0),
+    .d   (hs_flush),
+    .q   (hs_flush_core)
+  );
+
+  dfdiv_sync u_sync_flushed (
+    .clk (reg_clk),
+    .rst (1'b0),
+    .d   (hs_flushed),
+    .q   (hs_flushed_reg)
+  );
+
   // Core domain
   logic        tbl_req;
   logic        tbl_write;
@@ -115,6 +135,8 @@
     .hs_wdata           (hs_wdata),
     .hs_ack             (hs_ack),
     .hs_rdata           (hs_rdata),
+    .hs_flush           (hs_flush_core),
+    .hs_flushed         (hs_flushed),
     .enable             (enable),
     .busy               (busy),
     .parity_error_event (valid && parity_error),
