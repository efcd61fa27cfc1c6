diff -ruN a/rtl/tahr_trk.sv b/rtl/tahr_trk.sv
--- a/rtl/tahr_trk.sv
+++ b/rtl/tahr_trk.sv
@@ -85,6 +85,8 @@
   logic [23:0] noise_recip;
   logic        config_write;
   logic        cfg_running;
+  logic        registers_running;
+  logic        running_seen;
   logic        config_busy;
   logic        cfg_locked;
   logic        cfg_smp_ready;
@@ -279,6 +281,9 @@
     .ctl_standby_ack     (ctl_standby_ack),
     .ctl_smp_valid       (ctl_smp_valid),
     .ctl_smp_ready       (ctl_smp_ready),
+    .cfg_running            (cfg_running),
+    .core_running_seen      (running_seen),
+    .core_registers_running (registers_running),
     .core_clk_free       (core_clk_free),
     .core_clk_gated      (core_clk_gated),
     .cfg_clk_root        (cfg_clk_root),
@@ -556,7 +561,8 @@
   trk_sequencer u_sequencer (
     .clk             (core_clk_gated),
     .rst_n           (core_rst_sync_n),
-    .cfg_running     (cfg_running),
+    .registers_running (registers_running),
+    .running_seen    (running_seen),
     .sweep_req       (sweep_req),
     .measure_req     (measure_req),
     .sweep_ack       (sweep_ack),
diff -ruN a/rtl/trk_clock_reset.sv b/rtl/trk_clock_reset.sv
--- a/rtl/trk_clock_reset.sv
+++ b/rtl/trk_clock_reset.sv
@@ -16,6 +16,11 @@
   input  logic ctl_smp_valid,
   output logic ctl_smp_ready,
 
+  // REGISTER DOMAIN RESET
+  input  logic cfg_running,                // register domain out of reset, falls asynchronously
+  input  logic core_running_seen,          // core_clk_gated
+  output logic core_registers_running,     // core_clk_free
+
   // CLOCK ROOTS
   output logic core_clk_free,
   output logic core_clk_gated,
@@ -48,6 +53,8 @@
   logic fifo_reset_raw_n;
   logic cfg_handshake_raw_n;
   logic smp_ready;
+  logic running_free;
+  logic register_reset_held;
 
   // CLOCK ROOTS
   trk_clock_mux u_core_clock_mux (
@@ -192,6 +199,29 @@
     end
   end
 
+  // REGISTER DOMAIN RESET
+  // The core sees a register reset on the free clock, which runs in standby. A fall of the running
+  // level is held until the gated core has sampled it, so that a register reset that begins and ends
+  // while the root gate is closed still aborts the core's work on the first edge after the wake.
+  // Neither flop has a reset, so that a core reset alone neither clears the sweep results nor hides a
+  // register reset that overlaps it.
+  trk_sync u_cfg_running_sync (
+    .clk   (core_clk_free),
+    .rst_n (1'b1),
+    .d     (cfg_running),
+    .q     (running_free)
+  );
+
+  always_ff @(posedge core_clk_free) begin
+    if (!running_free) begin
+      register_reset_held <= 1'b1;
+    end else if (!core_running_seen) begin
+      register_reset_held <= 1'b0;
+    end
+  end
+
+  assign core_registers_running = running_free & ~register_reset_held;
+
   // SAMPLE DOMAIN STATUS
   trk_sync u_valid_smp_sync (
     .clk   (smp_clk_root),
diff -ruN a/rtl/trk_registers.sv b/rtl/trk_registers.sv
--- a/rtl/trk_registers.sv
+++ b/rtl/trk_registers.sv
@@ -87,7 +87,7 @@
   localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
   localparam logic [1:0] RESPONSE_DECERR = 2'b11;
 
-  localparam logic [31:0] BLOCK_ID = 32'h54524B01;
+  localparam logic [31:0] BLOCK_ID = 32'h54524B02;
 
   // word index of each register (offset / 4)
   localparam logic [9:0] INDEX_ID = 10'd0;
diff -ruN a/rtl/trk_sequencer.sv b/rtl/trk_sequencer.sv
--- a/rtl/trk_sequencer.sv
+++ b/rtl/trk_sequencer.sv
@@ -2,7 +2,8 @@
 module trk_sequencer (
   input  logic        clk,              // core_clk_gated
   input  logic        rst_n,            // core_rst_sync_n
-  input  logic        cfg_running,      // register domain out of reset, falls asynchronously
+  input  logic        registers_running, // register domain out of reset, held on core_clk_free
+  output logic        running_seen,     // registers_running at the last edge of clk
 
   // COMMANDS
   input  logic        sweep_req,
@@ -66,7 +67,6 @@
   } state_t;
 
   state_t      state;
-  logic        registers_running;
   logic        abort;
   logic        take_sweep;
   logic        take_measure;
@@ -80,16 +80,11 @@
   logic        gap_send;
 
   // REGISTER DOMAIN RESET
-  // The running level falls asynchronously with the register reset, so it is synchronized
-  // before the abort decision. Its rise is synchronous to cfg_clk and only gains two cycles
-  // here. The synchronizer has no reset, so that a core reset alone neither clears the
-  // sweep results nor hides a register reset that overlaps it.
-  trk_sync u_cfg_running_sync (
-    .clk   (clk),
-    .rst_n (1'b1),
-    .d     (cfg_running),
-    .q     (registers_running)
-  );
+  // registers_running comes from the free core clock, which holds a fall until this flop has
+  // sampled it, so that a register reset inside a standby is seen here after the wake.
+  always_ff @(posedge clk) begin
+    running_seen <= registers_running;
+  end
 
   assign abort = ~registers_running & (sweep_busy | measure_busy);
   assign results_clear = ~registers_running;
