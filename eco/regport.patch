# ============================================================================
# regport.patch
# Register-port handshake of release 1.2
# ============================================================================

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
+    .rst (rst),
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
@@ -81,6 +84,16 @@
     end
   end
 
+  // Flush echo
+  // Raised once the side is idle with the request withdrawn, so that nothing
+  // taken before the flush can answer a request raised after it.
+  always_ff @(posedge clk) begin
+    if (rst || !hs_flush)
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
@@ -21,42 +21,47 @@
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
+  logic        core_reset_seen;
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
+  // Either reset withdraws the request and starts a flush, and a request is
+  // raised again only after the core has echoed it and dropped the echo. The
+  // core takes nothing in between, so the first hs_ack after a raise always
+  // belongs to that raise. A core reset seen during the flush does not start
+  // it again, or the flag that it sets would never be cleared.
+  assign restart = rst || (core_reset_seen && !hs_flush);
+  assign start   = linked && !restart && reg_req && !hs_req && !ack_reg && !hs_ack;
+  assign finish  = hs_req && hs_ack && !restart;
+
   always_ff @(posedge reg_clk) begin
-    if (rst && core_reset_seen) begin
-      hs_req    <= 1'b0;
-      ack_reg   <= 1'b0;
-      abandoned <= 1'b0;
+    if (restart) begin
+      hs_req   <= 1'b0;
+      hs_flush <= 1'b1;
+      linked   <= 1'b0;
+      ack_reg  <= 1'b0;
     end else begin
-      ack_reg <= finish && !rst && !abandoned;
+      ack_reg <= finish;
       if (start)
         hs_req <= 1'b1;
       else if (finish)
         hs_req <= 1'b0;
-      if (finish)
-        abandoned <= 1'b0;
-      else if (rst && hs_req)
-        abandoned <= 1'b1;
+      if (hs_flush && hs_flushed)
+        hs_flush <= 1'b0;
+      if (!hs_flush && !hs_flushed && !hs_ack)
+        linked <= 1'b1;
     end
   end
 
@@ -77,14 +82,14 @@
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
+    .rst (core_rst),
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
