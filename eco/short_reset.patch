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
