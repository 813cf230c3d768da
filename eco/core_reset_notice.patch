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
 
diff --git a/tb/eepp_tb.sv b/tb/eepp_tb.sv
index c078b4c..750ffae 100644
--- a/tb/eepp_tb.sv
+++ b/tb/eepp_tb.sv
@@ -185,7 +185,7 @@ module eepp_tb;
       "saturation":   begin apb_phase_ns = 0.419; watchdog_us = 40.0;  core_first = 1'b1; end
       "reset_core":   begin apb_phase_ns = 2.417; watchdog_us = 90.0;  core_first = 1'b1; end
       "reset_apb":    begin apb_phase_ns = 3.119; watchdog_us = 60.0;  core_first = 1'b0; end
-      "reset_access": begin apb_phase_ns = 0.571; watchdog_us = 130.0; core_first = 1'b1; end
+      "reset_access": begin apb_phase_ns = 0.571; watchdog_us = 250.0; core_first = 1'b1; end
       "config":       begin apb_phase_ns = 1.997; watchdog_us = 250.0; core_first = 1'b0; end
       "enable":       begin apb_phase_ns = 2.683; watchdog_us = 40.0;  core_first = 1'b1; end
       default:        begin apb_phase_ns = 1.000; watchdog_us = 10.0;  core_first = 1'b1; end
@@ -1633,12 +1633,10 @@ module eepp_tb;
   int served_after [3][2];
 
   // COPY reads 3 before the reset and 0 after it. A read that completes with
-  // OKAY must return 3 if it was served before the reset acted, or 0 if it
-  // was served after the reset ended. The second is allowed only when the
-  // reset ended before the request can have reached the core: a request still
-  // up at the end of a core reset must be refused, so that it is never served
-  // twice. The bound assumes the request rises within two APB cycles of the
-  // setup edge.
+  // OKAY must have been served before the reset acted and return 3. An access
+  // that completes with OKAY after the reset has ended was served from a
+  // request made before the reset, which fails. That class assumes the
+  // request rises within two APB cycles of the setup edge.
   task automatic core_reset_during_access(input bit write, input int offset, input int cycles, input int width_index);
     logic [11:0] address;
     logic [31:0] old_value;
@@ -1685,7 +1683,11 @@ module eepp_tb;
       fail({where, ": access abandoned without an APB reset"});
     if (status == STATUS_OKAY && !early && !late)
       fail({where, ": completed with OKAY while the core was in reset, or served a request from before the reset"});
-    if (status == STATUS_OKAY && !write && !((early && rdata == 32'd3) || (late && rdata == 32'd0)))
+    if (status == STATUS_OKAY && late)
+      fail({where, ": completed with OKAY after the reset, served from a request made before it"});
+    if (status == STATUS_OKAY && !write && rdata == 32'd0)
+      fail({where, ": read returned 0x00000000, the value from after the reset"});
+    else if (status == STATUS_OKAY && !write && rdata != 32'd3)
       fail($sformatf("%s: read returned 0x%08h", where, rdata));
 
     // First access after the reset
@@ -1793,6 +1795,225 @@ module eepp_tb;
     check_shadow_table("table after the reset loops");
   endtask
 
+  // ==========================================================================
+  // Short core resets during an access
+  // ==========================================================================
+  localparam int NOTICE_KINDS      = 3;
+  localparam int NOTICE_WIDTHS     = 4;
+  localparam int KIND_TARGET_WRITE = 0;
+  localparam int KIND_CTRL_WRITE   = 1;
+  localparam int KIND_TARGET_READ  = 2;
+
+  // An APB edge in the same time step as the reset edge still samples the
+  // acknowledge from before it. Half a picosecond keeps the rounding of the
+  // summed edge times from failing that case.
+  localparam real ROUNDING_NS = 0.0005;
+
+  int      notice_widths  [NOTICE_WIDTHS] = '{2, 3, 4, 40};
+  int      notice_refused [NOTICE_WIDTHS][NOTICE_KINDS];
+  int      notice_served  [NOTICE_WIDTHS][NOTICE_KINDS];
+  int      notice_failed  [NOTICE_WIDTHS][NOTICE_KINDS];
+  realtime notice_latest  [NOTICE_WIDTHS];
+  int      notice_cycles  = 0;
+  realtime refusal_window = 0.0;
+  int      late_refusals  = 0;
+
+  function automatic string notice_kind_name(input int kind);
+    case (kind)
+      KIND_TARGET_WRITE: return "TARGET write";
+      KIND_CTRL_WRITE:   return "CTRL write of ENABLE";
+      default:           return "TARGET read";
+    endcase
+  endfunction
+
+  task automatic timed_access(input  bit          write,
+                              input  logic [11:0] address,
+                              input  logic [31:0] data,
+                              input  bit          aligned,
+                              output logic [31:0] rdata,
+                              output int          status,
+                              output realtime     setup_time);
+    logic [31:0] read_data;
+    int          result;
+    realtime     setup_edge;
+    fork
+      apb_access(write, address, data, aligned, read_data, result);
+      begin
+        wait_setup_edge();
+        setup_edge = $realtime;
+      end
+    join
+    rdata      = read_data;
+    status     = result;
+    setup_time = setup_edge;
+  endtask
+
+  // A read refused after the reset is repeated at once. Each refusal is timed
+  // from the rise of rst_n to its setup edge.
+  task automatic read_after_notice(input  logic [11:0] address,
+                                   input  int          width_index,
+                                   input  string       where,
+                                   output logic [31:0] data);
+    int      status;
+    realtime setup_time;
+    realtime after;
+    for (int attempt = 0; attempt < 40; attempt++) begin
+      timed_access(1'b0, address, '0, attempt > 0, data, status, setup_time);
+      if (status == STATUS_OKAY)
+        return;
+      after = setup_time - core_reset_release;
+      if (after > notice_latest[width_index])
+        notice_latest[width_index] = after;
+      if (after > refusal_window) begin
+        late_refusals++;
+        fail($sformatf("%s: read of 0x%03h set up %0.3f ns after rst_n rose ended with %s", where, address, after,
+                       status_name(status)));
+      end
+    end
+    fail($sformatf("%s: read of 0x%03h never served after the reset", where, address));
+  endtask
+
+  task automatic reset_notice_case(input int kind, input int width_index, input int offset);
+    logic [11:0] addresses [5];
+    logic [11:0] address;
+    logic [31:0] wdata;
+    logic [31:0] known;
+    logic [31:0] rdata;
+    logic [31:0] data;
+    int          status;
+    int          errors;
+    int          cycles;
+    bit          dirty;
+    realtime     okay_limit;
+    string       where;
+
+    cycles  = notice_widths[width_index];
+    errors  = error_count;
+    where   = $sformatf("core reset of %0d cycles at offset %0d of a %s", cycles, offset, notice_kind_name(kind));
+    address = kind == KIND_CTRL_WRITE ? ADDR_CTRL : ADDR_TARGET;
+    wdata   = kind == KIND_CTRL_WRITE ? 32'h1 : $urandom | 32'h0000_0001;
+    known   = '0;
+    if (kind == KIND_TARGET_READ) begin
+      known = ($urandom & MASK_TARGET) | 32'h0000_0001;
+      apb_write(ADDR_TARGET, known, EXPECT_OKAY);
+    end
+
+    // Reset from the setup phase on
+    fork
+      apb_access(kind != KIND_TARGET_READ, address, wdata, 1'b0, rdata, status);
+      begin
+        @(posedge apb_psel);
+        repeat (offset + 1) @(negedge clk);
+        core_reset_pulse(cycles, 1'b0);
+      end
+    join
+    shadow_enable = 1'b0;
+    shadow_target = '0;
+
+    // An OKAY needs the acknowledge sampled by the APB side no later than the
+    // clk edge at which the synchronized reset first acts, 2.5 clk periods
+    // after rst_n fell, and the master sees apb_pready three apb_clk edges
+    // after that sample.
+    okay_limit = core_reset_fall + core_low_ns + 2.0 * period_ns + 3.0 * apb_period_ns + ROUNDING_NS;
+
+    // Completion
+    if (status == STATUS_ERROR)
+      notice_refused[width_index][kind]++;
+    else if (status != STATUS_OKAY)
+      fail($sformatf("%s: access %s without an APB reset", where, status_name(status)));
+    else if (last_done_time > okay_limit)
+      fail($sformatf("%s: completed with OKAY %0.3f ns after rst_n fell, later than %0.3f ns", where,
+                     last_done_time - core_reset_fall, okay_limit - core_reset_fall));
+    else
+      notice_served[width_index][kind]++;
+    if (status == STATUS_OKAY && kind == KIND_TARGET_READ && rdata == '0)
+      fail($sformatf("%s: read returned 0, the value from after the reset, in place of 0x%08h", where, known));
+    else if (status == STATUS_OKAY && kind == KIND_TARGET_READ && rdata != known)
+      fail($sformatf("%s: read returned 0x%08h in place of 0x%08h", where, rdata, known));
+
+    // Configuration at reset values
+    addresses = '{ADDR_CTRL, ADDR_COPY, ADDR_TARGET, ADDR_STEP, ADDR_NORM};
+    dirty     = 1'b0;
+    foreach (addresses[i]) begin
+      read_after_notice(addresses[i], width_index, where, data);
+      if (data != '0) begin
+        fail($sformatf("%s: register 0x%03h reads 0x%08h after the reset", where, addresses[i], data));
+        dirty = 1'b1;
+      end
+    end
+    if (dirty)
+      foreach (addresses[i])
+        apb_write(addresses[i], 32'h0, EXPECT_OKAY);
+
+    if (error_count > errors)
+      notice_failed[width_index][kind]++;
+  endtask
+
+  task automatic run_reset_notice();
+    logic [31:0] data;
+    int          status;
+    int          width;
+    realtime     select_time;
+    string       failures;
+
+    refusal_window = 7.0 * period_ns + 7.0 * apb_period_ns;
+    for (int w = 0; w < NOTICE_WIDTHS; w++) begin
+      notice_latest[w] = -1.0;
+      for (int kind = 0; kind < NOTICE_KINDS; kind++) begin
+        notice_refused[w][kind] = 0;
+        notice_served[w][kind]  = 0;
+        notice_failed[w][kind]  = 0;
+      end
+    end
+
+    // Access length from the rise of apb_psel
+    fork
+      apb_access(1'b0, ADDR_ID, '0, 1'b0, data, status);
+      begin
+        @(posedge apb_psel);
+        select_time = $realtime;
+      end
+    join
+    notice_cycles = int'($ceil((last_done_time - select_time) / period_ns));
+    note($sformatf("an APB read takes %0d core cycles from apb_psel to completion", notice_cycles));
+
+    // The long reset is tried on TARGET writes alone
+    for (int w = 0; w < NOTICE_WIDTHS; w++)
+      for (int offset = 0; offset <= notice_cycles; offset++)
+        for (int kind = 0; kind < NOTICE_KINDS; kind++)
+          if (notice_widths[w] <= 4 || kind == KIND_TARGET_WRITE)
+            reset_notice_case(kind, w, offset);
+
+    // Summary
+    for (int w = 0; w < NOTICE_WIDTHS; w++) begin
+      width = notice_widths[w];
+      for (int kind = 0; kind < NOTICE_KINDS; kind++) begin
+        if (width > 4 && kind != KIND_TARGET_WRITE)
+          continue;
+        failures = notice_failed[w][kind] > 0 ? $sformatf(", %0d failed", notice_failed[w][kind]) : "";
+        note($sformatf("core reset of %0d cycles during a %s: %0d refused, %0d served before%s", width,
+                       notice_kind_name(kind), notice_refused[w][kind], notice_served[w][kind], failures));
+        if (notice_refused[w][kind] == 0)
+          fail($sformatf("stimulus: no %s was refused by a core reset of %0d cycles", notice_kind_name(kind), width));
+        if (notice_served[w][kind] == 0)
+          fail($sformatf("stimulus: no %s was served before a core reset of %0d cycles", notice_kind_name(kind),
+                         width));
+      end
+    end
+
+    // Refusal window after rst_n rises
+    for (int w = 0; w < NOTICE_WIDTHS; w++) begin
+      width = notice_widths[w];
+      if (notice_latest[w] < 0.0)
+        note($sformatf("core reset of %0d cycles: no access refused after rst_n rose", width));
+      else
+        note($sformatf("core reset of %0d cycles: latest refused setup %0.3f ns after rst_n rose (%0.2f clk, %0.2f apb_clk)",
+                       width, notice_latest[w], notice_latest[w] / period_ns, notice_latest[w] / apb_period_ns));
+    end
+    note($sformatf("accesses set up over 7 clk and 7 apb_clk cycles (%0.3f ns) after rst_n rose: %0d refused",
+                   refusal_window, late_refusals));
+  endtask
+
   // ==========================================================================
   // Configuration rules
   // ==========================================================================
@@ -2688,10 +2909,13 @@ module eepp_tb;
     end
   end
 
+  // The short core resets share the run, because the bench has twelve runs
+  // at most.
   initial begin : reset_access_run
     @(run_start);
     if (test_name == "reset_access") begin
       run_reset_access();
+      run_reset_notice();
       end_run();
     end
   end
