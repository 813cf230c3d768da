diff --git a/rtl/eepp.sv b/rtl/eepp.sv
index e56fa46..04f6d65 100644
--- a/rtl/eepp.sv
+++ b/rtl/eepp.sv
@@ -66,35 +66,40 @@ module eepp #(
   logic        reply_slverr;
   logic        core_ready;
   logic        core_ready_sync;
+  logic        reset_notice;
+  logic        reset_notice_sync;
+  logic        notice_ack;
 
   eepp_apb_slave apb_slave (
-    .apb_clk         (apb_clk),
-    .apb_reset       (apb_reset),
-    .scan_en         (scan_en),
-    .apb_psel        (apb_psel),
-    .apb_penable     (apb_penable),
-    .apb_pwrite      (apb_pwrite),
-    .apb_paddr       (apb_paddr),
-    .apb_pwdata      (apb_pwdata),
-    .apb_prdata      (apb_prdata),
-    .apb_pready      (apb_pready),
-    .apb_pslverr     (apb_pslverr),
-    .req             (request),
-    .addr            (request_address),
-    .wdata           (request_wdata),
-    .write           (request_write),
-    .ack_sync        (acknowledge_sync),
-    .rdata           (reply_rdata),
-    .slverr          (reply_slverr),
-    .core_ready_sync (core_ready_sync)
+    .apb_clk           (apb_clk),
+    .apb_reset         (apb_reset),
+    .scan_en           (scan_en),
+    .apb_psel          (apb_psel),
+    .apb_penable       (apb_penable),
+    .apb_pwrite        (apb_pwrite),
+    .apb_paddr         (apb_paddr),
+    .apb_pwdata        (apb_pwdata),
+    .apb_prdata        (apb_prdata),
+    .apb_pready        (apb_pready),
+    .apb_pslverr       (apb_pslverr),
+    .req               (request),
+    .addr              (request_address),
+    .wdata             (request_wdata),
+    .write             (request_write),
+    .ack_sync          (acknowledge_sync),
+    .rdata             (reply_rdata),
+    .slverr            (reply_slverr),
+    .core_ready_sync   (core_ready_sync),
+    .reset_notice_sync (reset_notice_sync),
+    .notice_ack        (notice_ack)
   );
 
   eepp_sync #(
-    .WIDTH (2)
+    .WIDTH (3)
   ) apb_side_sync (
     .clk      (apb_clk),
-    .async_in ({acknowledge, core_ready}),
-    .sync_out ({acknowledge_sync, core_ready_sync})
+    .async_in ({acknowledge, core_ready, reset_notice}),
+    .sync_out ({acknowledge_sync, core_ready_sync, reset_notice_sync})
   );
 
   logic              enable;
@@ -121,38 +126,40 @@ module eepp #(
   eepp_core_regs #(
     .NUM_EVENTS (NUM_EVENTS)
   ) core_regs (
-    .clk             (clk),
-    .reset           (reset),
-    .scan_en         (scan_en),
-    .req_async       (request),
-    .addr            (request_address),
-    .wdata           (request_wdata),
-    .write           (request_write),
-    .apb_reset_async (apb_reset),
-    .ack             (acknowledge),
-    .rdata           (reply_rdata),
-    .slverr          (reply_slverr),
-    .core_ready      (core_ready),
-    .enable          (enable),
-    .copy            (copy),
-    .target0         (target0),
-    .target1         (target1),
-    .target2         (target2),
-    .step_tap        (step_tap),
-    .step_std        (step_std),
-    .norm_target     (norm_target),
-    .busy            (busy),
-    .active          (active),
-    .count_sector    (count_sector),
-    .count_framing   (count_framing),
-    .count_block     (count_block),
-    .count_corrected (count_corrected),
-    .count_failed    (count_failed),
-    .table_write     (table_write),
-    .table_entry     (table_entry),
-    .table_field     (table_field),
-    .table_wdata     (table_wdata),
-    .table_rdata     (table_rdata)
+    .clk              (clk),
+    .reset            (reset),
+    .scan_en          (scan_en),
+    .req_async        (request),
+    .addr             (request_address),
+    .wdata            (request_wdata),
+    .write            (request_write),
+    .apb_reset_async  (apb_reset),
+    .notice_ack_async (notice_ack),
+    .ack              (acknowledge),
+    .rdata            (reply_rdata),
+    .slverr           (reply_slverr),
+    .core_ready       (core_ready),
+    .reset_notice     (reset_notice),
+    .enable           (enable),
+    .copy             (copy),
+    .target0          (target0),
+    .target1          (target1),
+    .target2          (target2),
+    .step_tap         (step_tap),
+    .step_std         (step_std),
+    .norm_target      (norm_target),
+    .busy             (busy),
+    .active           (active),
+    .count_sector     (count_sector),
+    .count_framing    (count_framing),
+    .count_block      (count_block),
+    .count_corrected  (count_corrected),
+    .count_failed     (count_failed),
+    .table_write      (table_write),
+    .table_entry      (table_entry),
+    .table_field      (table_field),
+    .table_wdata      (table_wdata),
+    .table_rdata      (table_rdata)
   );
 
   // ==========================================================================
diff --git a/rtl/eepp_apb_slave.sv b/rtl/eepp_apb_slave.sv
index 91c5ec8..f53a838 100644
--- a/rtl/eepp_apb_slave.sv
+++ b/rtl/eepp_apb_slave.sv
@@ -25,7 +25,9 @@ module eepp_apb_slave (
   input  logic        ack_sync,
   input  logic [31:0] rdata,
   input  logic        slverr,
-  input  logic        core_ready_sync
+  input  logic        core_ready_sync,
+  input  logic        reset_notice_sync,
+  output logic        notice_ack
 );
 
   typedef enum logic [1:0] {
@@ -39,14 +41,19 @@ module eepp_apb_slave (
   logic   start;
   logic   refuse;
   logic   complete;
+  logic   core_up;
 
   // Access phase not yet answered
   assign access = apb_psel & apb_penable & ~apb_pready;
 
+  // The core is seen out of reset while its ready flag is high and no reset
+  // notice is up.
+  assign core_up = core_ready_sync & ~reset_notice_sync;
+
   // Refused at once while the core is seen in reset
-  assign refuse   = access & ~core_ready_sync & (state != REQUEST);
-  assign start    = access & core_ready_sync & (state == IDLE);
-  assign complete = (state == REQUEST) & ack_sync & core_ready_sync;
+  assign refuse   = access & ~core_up & (state != REQUEST);
+  assign start    = access & core_up & (state == IDLE);
+  assign complete = (state == REQUEST) & ack_sync & core_up;
 
   // ==========================================================================
   // Request state
@@ -67,7 +74,7 @@ module eepp_apb_slave (
           end
         end
         REQUEST: begin
-          if (complete | ~core_ready_sync) begin
+          if (complete | ~core_up) begin
             state <= RELEASE;
             req   <= 1'b0;
           end
@@ -81,6 +88,21 @@ module eepp_apb_slave (
     end
   end
 
+  // ==========================================================================
+  // Reset notice acknowledge
+  // ==========================================================================
+
+  // The acknowledge follows the synchronized notice. It rises in the same
+  // cycle as the request state first reacts to the notice, so by the time
+  // the core sees it, any request from before the core reset is dropped.
+  always_ff @(posedge apb_clk) begin
+    if (apb_reset) begin
+      notice_ack <= 1'b0;
+    end else begin
+      notice_ack <= reset_notice_sync;
+    end
+  end
+
   // ==========================================================================
   // Response
   // ==========================================================================
@@ -91,8 +113,8 @@ module eepp_apb_slave (
       apb_pslverr <= 1'b0;
       apb_prdata  <= '0;
     end else begin
-      apb_pready  <= refuse | ((state == REQUEST) & (ack_sync | ~core_ready_sync));
-      apb_pslverr <= refuse | ((state == REQUEST) & (~core_ready_sync | (ack_sync & slverr)));
+      apb_pready  <= refuse | ((state == REQUEST) & (ack_sync | ~core_up));
+      apb_pslverr <= refuse | ((state == REQUEST) & (~core_up | (ack_sync & slverr)));
       apb_prdata  <= (complete & ~slverr & ~apb_pwrite) ? rdata : '0;
     end
   end
diff --git a/rtl/eepp_core_regs.sv b/rtl/eepp_core_regs.sv
index 061a23a..3b966d8 100644
--- a/rtl/eepp_core_regs.sv
+++ b/rtl/eepp_core_regs.sv
@@ -15,10 +15,12 @@ module eepp_core_regs #(
   input  logic [31:0]       wdata,
   input  logic              write,
   input  logic              apb_reset_async,
+  input  logic              notice_ack_async,
   output logic              ack,
   output logic [31:0]       rdata,
   output logic              slverr,
   output logic              core_ready,
+  output logic              reset_notice,
 
   // Configuration
   output logic              enable,
@@ -75,20 +77,41 @@ module eepp_core_regs #(
 
   logic req_sync;
   logic apb_reset_sync;
+  logic notice_ack_sync;
 
-  eepp_sync #(.WIDTH(2)) request_sync (
+  eepp_sync #(.WIDTH(3)) request_sync (
     .clk      (clk),
-    .async_in ({req_async, apb_reset_async}),
-    .sync_out ({req_sync, apb_reset_sync})
+    .async_in ({req_async, apb_reset_async, notice_ack_async}),
+    .sync_out ({req_sync, apb_reset_sync, notice_ack_sync})
   );
 
+  // ==========================================================================
+  // Reset notice
+  // ==========================================================================
+
+  // A core reset may be shorter than an APB cycle, so it is passed to the
+  // APB side by a four-phase handshake that the reset starts and does not
+  // clear. The notice is set while the reset is asserted and falls once the
+  // reset has ended and the APB side has acknowledged it. The APB side
+  // refuses or ends with PSLVERR every access while it sees the notice.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      reset_notice <= 1'b1;
+    end else if (notice_ack_sync) begin
+      reset_notice <= 1'b0;
+    end
+  end
+
   // ==========================================================================
   // Handshake
   // ==========================================================================
 
   // A request is taken only if the request line has been seen low since the
   // last reset and since the last request taken, so that a request from
-  // before a core reset is never performed twice.
+  // before a core reset is never performed twice. The core becomes ready
+  // only when the reset notice has completed its handshake, so the APB side
+  // has seen the reset and dropped any request from before it, and the
+  // request line is seen low after that.
   logic armed;
   logic start;
   logic decode_step;
@@ -106,7 +129,7 @@ module eepp_core_regs #(
       reply_step  <= 1'b0;
       ack         <= 1'b0;
     end else begin
-      if (!req_sync) begin
+      if (!reset_notice && !notice_ack_sync && !req_sync) begin
         core_ready <= 1'b1;
       end
 
