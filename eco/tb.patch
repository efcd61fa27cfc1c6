diff -ruN a/tb/tahr_trk_tb.sv b/tb/tahr_trk_tb.sv
--- a/tb/tahr_trk_tb.sv
+++ b/tb/tahr_trk_tb.sv
@@ -37,7 +37,7 @@
   localparam logic [1:0] SLVERR = 2'd2;
   localparam logic [1:0] DECERR = 2'd3;
 
-  localparam logic [31:0] ID_VALUE     = 32'h54524B01;
+  localparam logic [31:0] ID_VALUE     = 32'h54524B02;
   localparam logic [31:0] NCO_RUN      = 32'h1;
   localparam logic [31:0] LOOP_ENABLE  = 32'h2;
   localparam logic [31:0] TEST_PATTERN = 32'h4;
@@ -2534,6 +2534,336 @@
     check_audits();
   endtask
 
+  // REGISTER RESET IN STANDBY
+  localparam logic [13:0] SWEEP_RESULT_ADDR [9] = '{PEAK_BIN_ADDR, PEAK_POWER_ADDR, BAND_POWER_LO_ADDR,
+                                                    BAND_POWER_HI_ADDR, NOISE_POWER_ADDR, SIGNAL_POWER_LO_ADDR,
+                                                    SIGNAL_POWER_HI_ADDR, SEED_ADDR, FFT_CYCLES_ADDR};
+  localparam int FFT_CYCLES_INDEX = 8;
+
+  logic [31:0] held_status;
+  logic [31:0] held_results [9];
+
+  // The slave loads rdata on the edge that raises rvalid. Both handshakes are
+  // sampled 1 ns after the falling edge of cfg_clk, where the master drives,
+  // and the times kept are those of the rising edges concerned.
+  real wake_time = 0.0;
+  real read_address_edge = 0.0;
+  real read_data_edge = 0.0;
+  bit  rvalid_seen = 0;
+
+  always @(negedge ctl_standby_ack) wake_time = $realtime;
+
+  always @(negedge cfg_clk) begin : read_edges
+    #1.0;
+    if (s_axi_arvalid && s_axi_arready)
+      read_address_edge = $realtime - 1.0 + core_period;
+    if (s_axi_rvalid && !rvalid_seen)
+      read_data_edge = $realtime - 1.0 - core_period;
+    rvalid_seen = s_axi_rvalid;
+  end
+
+  task automatic read_sweep_results();
+    foreach (SWEEP_RESULT_ADDR[index])
+      reg_read(SWEEP_RESULT_ADDR[index], held_results[index]);
+  endtask
+
+  task automatic expect_sweep_results(input bit held, input string what);
+    logic [31:0] value, expected;
+    int wrong;
+    string first;
+    wrong = 0;
+    foreach (SWEEP_RESULT_ADDR[index]) begin
+      reg_read(SWEEP_RESULT_ADDR[index], value);
+      expected = held ? held_results[index] : 32'd0;
+      if (value !== expected) begin
+        if (wrong == 0)
+          first = $sformatf("0x%03h reads 0x%08h, expected 0x%08h", SWEEP_RESULT_ADDR[index], value, expected);
+        wrong++;
+      end
+    end
+    if (wrong > 0 && held)
+      fail($sformatf("%s: %0d of 9 sweep results (PEAK_BIN to SEED, FFT_CYCLES) differ from what the stopped core held, first %s",
+                     what, wrong, first));
+    else if (wrong > 0)
+      fail($sformatf("%s: %0d of 9 sweep results (PEAK_BIN to SEED, FFT_CYCLES) not 0 after the abort, first %s",
+                     what, wrong, first));
+  endtask
+
+  // cfg_rst_n pulse with the gate closed. A write to an RW* register and a
+  // read of it are presented together in the first cfg_clk cycle after the
+  // release, so the write is carried out first and refused.
+  task automatic register_reset_in_standby(input logic [13:0] addr, input logic [31:0] value,
+                                           input logic [31:0] reset_value, input string what);
+    logic [31:0] data;
+    logic [1:0]  write_resp, read_resp;
+    bit ready;
+    @(posedge cfg_clk);
+    #2.0;
+    cfg_rst_n = 0;
+    repeat (3) begin
+      @(negedge cfg_clk);
+      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
+        fail($sformatf("%s: AXI4-Lite ready or valid high during cfg_rst_n in standby", what));
+    end
+    @(posedge cfg_clk);
+    #2.0;
+    cfg_rst_n = 1;
+
+    fork
+      begin
+        for (int edge_index = 1; edge_index <= 3; edge_index++) begin
+          @(posedge cfg_clk);
+          #1.0;
+          ready = s_axi_awready || s_axi_wready || s_axi_arready;
+          if (edge_index < 3 && (ready || s_axi_bvalid || s_axi_rvalid))
+            fail($sformatf("%s: AXI4-Lite ready or valid high on cfg_clk edge %0d after cfg_rst_n in standby",
+                           what, edge_index));
+          else if (edge_index == 3 && !ready)
+            fail($sformatf("%s: no AXI4-Lite ready from cfg_clk edge 3 after cfg_rst_n, with a write and a read waiting",
+                           what));
+        end
+      end
+      axi_transfer(1, addr, value, 4'hF, 0, 0, 1, addr, 0, 0, 0, write_resp, data, read_resp);
+    join
+    if (write_resp !== SLVERR)
+      fail($sformatf("%s: RW* write 0x%03h = %0d in the first cycle after cfg_rst_n: response %0d, expected SLVERR with a busy bit held",
+                     what, addr, value, write_resp));
+    if (read_resp !== OKAY || data !== reset_value)
+      fail($sformatf("%s: read 0x%03h in the first cycle after cfg_rst_n: 0x%08h response %0d, expected reset value 0x%08h OKAY",
+                     what, addr, data, read_resp, reset_value));
+    if (!ctl_standby_ack)
+      fail($sformatf("%s: ctl_standby_ack fell during a register reset in standby", what));
+  endtask
+
+  // Register domain at reset values, core levels and results as held
+  task automatic check_held_after_reset(input string what);
+    logic [31:0] status;
+    read_status(status);
+    if (status[2:0] !== held_status[2:0])
+      fail($sformatf("%s: STATUS 0x%08h after cfg_rst_n in standby, expected bits 2-0 %03b as held by the core",
+                     what, status, held_status[2:0]));
+    expect_sweep_results(1, what);
+    read_expect(CONTROL_ADDR, 0, '1, OKAY);
+    read_expect(COMMAND_ADDR, 0, '1, OKAY);
+    read_expect(LOOP_KP_ADDR, 0, '1, OKAY);
+    read_expect(SAMPLES_LOG2_ADDR, 4, '1, OKAY);
+    read_expect(POINT_COUNT_ADDR, 1, '1, OKAY);
+    read_expect(SWEEP_CONFIG_ADDR, 2, '1, OKAY);
+  endtask
+
+  // STATUS and FFT_CYCLES are read back to back across the wake. A read whose
+  // data was loaded on or before the wake edge must show what the core held,
+  // and one whose address was taken after that edge must show the abort.
+  // Reads that straddle the edge are not judged.
+  task automatic wake_with_reads(input logic [31:0] abort_mask, input string what);
+    logic [31:0] data;
+    logic [1:0]  resp;
+    logic [13:0] addr;
+    int reads_before, reads_after, wrong_before, wrong_after;
+    string first_before, first_after;
+    bit wrong;
+    real last_before, first_after_edge;
+    reads_before = 0;
+    reads_after = 0;
+    wrong_before = 0;
+    wrong_after = 0;
+    wake_time = 0.0;
+    last_before = 0.0;
+    first_after_edge = 0.0;
+    fork
+      begin
+        #200.0;
+        standby_leave();
+      end
+      begin
+        for (int index = 0; index < 16; index++) begin
+          addr = index % 2 == 0 ? STATUS_ADDR : FFT_CYCLES_ADDR;
+          axi_read(addr, data, resp);
+          #2.0;
+          if (resp !== OKAY)
+            fail($sformatf("%s: read 0x%03h at the wake: response %0d", what, addr, resp));
+          if (wake_time == 0.0 || read_data_edge <= wake_time) begin
+            reads_before++;
+            last_before = read_data_edge;
+            wrong = addr == STATUS_ADDR ? data[2:0] !== held_status[2:0] : data !== held_results[FFT_CYCLES_INDEX];
+            if (wrong && wrong_before == 0)
+              first_before = $sformatf("0x%03h read 0x%08h with its data loaded %0.1f ns before the wake",
+                                       addr, data, wake_time == 0.0 ? 0.0 : wake_time - read_data_edge);
+            wrong_before += wrong;
+          end else if (read_address_edge > wake_time) begin
+            reads_after++;
+            if (first_after_edge == 0.0)
+              first_after_edge = read_address_edge;
+            wrong = addr == STATUS_ADDR ? (data & abort_mask) !== 0 : data !== 0;
+            if (wrong && wrong_after == 0)
+              first_after = $sformatf("0x%03h read 0x%08h with its address taken %0.1f ns after the wake",
+                                      addr, data, read_address_edge - wake_time);
+            wrong_after += wrong;
+          end
+        end
+      end
+    join
+    if (verbose)
+      note($sformatf("%s: %0d reads judged before the wake, the last loaded %0.1f ns before it, %0d after, the first taken %0.1f ns after it",
+                     what, reads_before, wake_time - last_before, reads_after, first_after_edge - wake_time));
+    if (reads_before == 0 || reads_after == 0)
+      fail($sformatf("%s: %0d reads before and %0d after the wake, the reads do not straddle it",
+                     what, reads_before, reads_after));
+    if (wrong_before > 0)
+      fail($sformatf("%s: %0d of %0d reads before the wake differ from the held levels, first %s",
+                     what, wrong_before, reads_before, first_before));
+    if (wrong_after > 0)
+      fail($sformatf("%s: %0d of %0d reads after the wake show no abort (STATUS mask 0x%0h and FFT_CYCLES must read 0), first %s",
+                     what, wrong_after, reads_after, abort_mask, first_after));
+  endtask
+
+  // Exactly one point from a measurement with POINT_COUNT at its reset value
+  task automatic check_single_point(input int base, input string what);
+    if (point_real.size() != base + 1) begin
+      fail($sformatf("%s: %0d points from a measurement of POINT_COUNT 1", what, point_real.size() - base));
+      return;
+    end
+    if (!point_user[base][0] || !point_last[base])
+      fail($sformatf("%s: the single point has tuser %0d, tlast %0d, expected first-point flag and tlast",
+                     what, point_user[base], point_last[base]));
+  endtask
+
+  // cfg_rst_n in standby with points stored in the result FIFO and one open
+  task automatic check_register_reset_in_measurement();
+    string what = "register reset in standby during a measurement";
+    string first;
+    logic [31:0] status;
+    int base, stored, wrong;
+    real deadline;
+    sink_hold = 1;
+    base = point_real.size();
+    start_measurement(40);
+    deadline = $realtime + 50000.0;
+    do begin
+      #300.0;
+      read_status(status);
+    end while (status[24:16] < 2 && $realtime < deadline);
+    #2000.0;
+    standby_enter();
+    read_status(held_status);
+    read_sweep_results();
+    stored = held_status[24:16];
+    if (!held_status[MEASURE_BUSY] || !held_status[SWEEP_DONE] || stored < 2)
+      fail($sformatf("%s: STATUS 0x%08h at standby entry, expected a running measurement, SWEEP_DONE and 2 or more results",
+                     what, held_status));
+
+    register_reset_in_standby(POINT_COUNT_ADDR, 3, 1, what);
+    check_held_after_reset(what);
+    reg_write(CONTROL_ADDR, NCO_RUN | TEST_PATTERN);
+    wait_config_idle(20.0);
+    read_expect(STATUS_ADDR, 32'h20, 32'h20, OKAY);
+    standby_beats = 0;
+    sink_hold = 0;
+    #1000.0;
+    if (standby_beats != 1)
+      fail($sformatf("%s: %0d beats taken in standby after the reset, expected the held beat once", what, standby_beats));
+
+    // abort on the wake edge
+    wake_with_reads(32'h7, what);
+    expect_sweep_results(0, what);
+
+    // stored points leave, the open point and later ones never
+    #(4.0 * 16.0 * 16.0 * smp_period);
+    wrong = 0;
+    first = "none";
+    for (int index = base; index < point_real.size(); index++)
+      if (point_user[index] != (index == base ? 1 : 0) || point_last[index] || index >= base + stored
+          || point_time[index] > wake_time + 2000.0) begin
+        if (wrong == 0)
+          first = $sformatf("point %0d with tuser %0d, tlast %0d, %0.2f us after the wake", index - base + 1,
+                            point_user[index], point_last[index], (point_time[index] - wake_time) / 1000.0);
+        wrong++;
+      end
+    if (point_real.size() != base + stored || wrong > 0)
+      fail($sformatf("%s: %0d points of the aborted measurement delivered, %0d were stored at the reset, %0d wrong, first %s",
+                     what, point_real.size() - base, stored, wrong, first));
+    read_status(status);
+    if (status[2:0] !== 0) begin
+      fail($sformatf("%s: STATUS 0x%08h %0.2f us after the wake, expected SWEEP_BUSY, MEASURE_BUSY and SWEEP_DONE 0",
+                     what, status, ($realtime - wake_time) / 1000.0));
+
+      // A lone register reset with the clock running ends what still runs,
+      // so that the sweep case starts from an idle core.
+      @(posedge cfg_clk);
+      #2.0;
+      cfg_rst_n = 0;
+      repeat (3)
+        @(posedge cfg_clk);
+      #2.0;
+      cfg_rst_n = 1;
+      reg_write(CONTROL_ADDR, NCO_RUN | TEST_PATTERN);
+      wait_config_idle(20.0);
+      #2000.0;
+    end
+
+    // first command after the wake
+    read_expect(POINT_COUNT_ADDR, 1, '1, OKAY);
+    measurement_abort_allowed = 1;
+    expected_point_count = 1;
+    base = point_real.size();
+    reg_write(COMMAND_ADDR, 2);
+    wait_points(base + 1, 30.0, what);
+    #(3.0 * 16.0 * 16.0 * smp_period);
+    check_single_point(base, what);
+    read_expect(STATUS_ADDR, 0, 32'h3, OKAY);
+    read_expect(COMMAND_ADDR, 0, '1, OKAY);
+  endtask
+
+  // cfg_rst_n in standby during the transform of a sweep, with a measurement
+  // requested after the reset and still pending at the wake
+  task automatic check_register_reset_in_sweep();
+    string what = "register reset in standby during a sweep";
+    logic [31:0] status;
+    int base;
+    real latest;
+    sweep_count++;
+    reg_write(COMMAND_ADDR, 1);
+    wait_status(SWEEP_BUSY, 1, 20.0, what);
+    #150000.0;
+    standby_enter();
+    read_status(held_status);
+    read_sweep_results();
+    if (!held_status[SWEEP_BUSY] || held_status[MEASURE_BUSY])
+      fail($sformatf("%s: STATUS 0x%08h at standby entry, expected a running sweep", what, held_status));
+
+    register_reset_in_standby(SWEEP_CONFIG_ADDR, 5, 2, what);
+    check_held_after_reset(what);
+    reg_write(CONTROL_ADDR, NCO_RUN | TEST_PATTERN);
+    wait_config_idle(20.0);
+    expected_point_count = 1;
+    base = point_real.size();
+    reg_write(COMMAND_ADDR, 2);
+    read_expect(COMMAND_ADDR, 2, '1, OKAY);
+    read_expect(STATUS_ADDR, (held_status & 32'h7) | 32'h20, 32'h27, OKAY);
+
+    // The measurement starts a few edges after the wake, so its point must
+    // arrive within 16 words plus a margin of 8 words and 2 us.
+    wake_with_reads(32'h5, what);
+    expect_sweep_results(0, what);
+    latest = wake_time + 24.0 * 16.0 * smp_period + 2000.0;
+    wait_points(base + 1, 30.0, what);
+    if (point_real.size() > base && point_time[base] > latest)
+      fail($sformatf("%s: the measurement requested in standby gave its point %0.2f us after the wake, expected %0.2f us at most",
+                     what, (point_time[base] - wake_time) / 1000.0, (latest - wake_time) / 1000.0));
+    #(3.0 * 16.0 * 16.0 * smp_period);
+    check_single_point(base, what);
+    read_status(status);
+    if (status[2:0] !== 0)
+      fail($sformatf("%s: STATUS 0x%08h %0.2f us after the wake, expected SWEEP_BUSY, MEASURE_BUSY and SWEEP_DONE 0",
+                     what, status, ($realtime - wake_time) / 1000.0));
+    read_expect(COMMAND_ADDR, 0, '1, OKAY);
+    expect_sweep_results(0, what);
+
+    // the next sweep is whole
+    run_sweep(400.0);
+    read_expect(PEAK_BIN_ADDR, 0, '1, OKAY);
+  endtask
+
   task automatic test_standby();
     int base, done;
     longint gaps;
@@ -2637,6 +2967,10 @@
       fail("m_axis_tvalid high in standby after the held beat was taken");
     standby_leave();
     wait_measurements(done + 1, 100.0, "measurement with a beat held over standby");
+
+    // register reset inside standby
+    check_register_reset_in_measurement();
+    check_register_reset_in_sweep();
   endtask
 
   task automatic test_backpressure();
