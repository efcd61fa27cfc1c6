// Clock roots, reset synchronizers, standby gate and band-change clear.
module trk_clock_reset (
  // CLOCK AND RESET PINS
  input  logic core_clk,
  input  logic cfg_clk,
  input  logic smp_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic smp_rst_n,

  // CLOCK CONTROL PINS
  input  logic ctl_standby_req,
  output logic ctl_standby_ack,
  input  logic ctl_smp_valid,
  output logic ctl_smp_ready,

  // REGISTER DOMAIN RESET
  input  logic cfg_running,                // register domain out of reset, falls asynchronously
  input  logic core_running_seen,          // core_clk_gated
  output logic core_registers_running,     // core_clk_free

  // CLOCK ROOTS
  output logic core_clk_free,
  output logic core_clk_gated,
  output logic cfg_clk_root,
  output logic smp_clk_root,

  // DOMAIN RESETS
  output logic core_rst_sync_n,
  output logic core_free_rst_n,
  output logic cfg_rst_sync_n,
  output logic smp_rst_sync_n,
  output logic smp_fe_rst_n,
  output logic fifo_wr_rst_n,
  output logic fifo_rd_rst_n,
  output logic cfg_handshake_rst_n,

  // DOMAIN STATUS
  output logic core_standby,        // core_clk_free
  output logic smp_valid_sync,      // smp_clk_root
  output logic smp_standby          // smp_clk_root
);

  logic standby_request;
  logic gate_enable;
  logic standby_ack;
  logic valid_core;
  logic [5:0] invalid_count;
  logic band_clear;
  logic fe_reset_raw_n;
  logic fifo_reset_raw_n;
  logic cfg_handshake_raw_n;
  logic smp_ready;
  logic running_free;
  logic register_reset_held;

  // CLOCK ROOTS
  trk_clock_mux u_core_clock_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (core_clk_free)
  );

  trk_clock_mux u_cfg_clock_mux (
    .clk0    (cfg_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (cfg_clk_root)
  );

  trk_clock_mux u_smp_clock_mux (
    .clk0    (smp_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (smp_clk_root)
  );

  trk_clock_gate u_core_clock_gate (
    .clk         (core_clk_free),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .gclk        (core_clk_gated)
  );

  // RESET SYNCHRONIZERS
  trk_reset_sync u_core_free_reset (
    .clk       (core_clk_free),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_free_rst_n)
  );

  trk_reset_sync u_core_reset (
    .clk       (core_clk_gated),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  trk_reset_sync u_cfg_reset (
    .clk       (cfg_clk_root),
    .rst_in_n  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (cfg_rst_sync_n)
  );

  trk_reset_sync u_smp_reset (
    .clk       (smp_clk_root),
    .rst_in_n  (smp_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (smp_rst_sync_n)
  );

  // The band-change clear is a scan flop, so it is masked in shift mode to leave the
  // front-end reset under the tester's control.
  assign fe_reset_raw_n = smp_rst_n & (scan_mode | ~band_clear);

  trk_reset_sync u_smp_fe_reset (
    .clk       (smp_clk_root),
    .rst_in_n  (fe_reset_raw_n),
    .scan_mode (scan_mode),
    .rst_out_n (smp_fe_rst_n)
  );

  assign fifo_reset_raw_n = smp_rst_n & core_rst_n;

  trk_reset_sync u_fifo_write_reset (
    .clk       (smp_clk_root),
    .rst_in_n  (fifo_reset_raw_n),
    .scan_mode (scan_mode),
    .rst_out_n (fifo_wr_rst_n)
  );

  trk_reset_sync u_fifo_read_reset (
    .clk       (core_clk_gated),
    .rst_in_n  (fifo_reset_raw_n),
    .scan_mode (scan_mode),
    .rst_out_n (fifo_rd_rst_n)
  );

  // A reset of either end clears the sample end of the register handshake too, so that
  // no request cut short by the reset is answered after it. The seed handshake takes
  // fifo_wr_rst_n for the same purpose.
  assign cfg_handshake_raw_n = smp_rst_n & cfg_rst_n;

  trk_reset_sync u_cfg_handshake_reset (
    .clk       (smp_clk_root),
    .rst_in_n  (cfg_handshake_raw_n),
    .scan_mode (scan_mode),
    .rst_out_n (cfg_handshake_rst_n)
  );

  // STANDBY
  trk_sync u_standby_core_sync (
    .clk   (core_clk_free),
    .rst_n (core_free_rst_n),
    .d     (ctl_standby_req),
    .q     (standby_request)
  );

  // The gate latch takes the enable while core_clk is low, so the edge after the one that
  // updates standby_request is the first one stopped or the first one let through.
  assign gate_enable = ~standby_request;

  always_ff @(posedge core_clk_free or negedge core_free_rst_n) begin
    if (!core_free_rst_n) begin
      standby_ack <= 1'b0;
    end else begin
      standby_ack <= standby_request;
    end
  end

  assign ctl_standby_ack = standby_ack;
  assign core_standby = standby_ack;

  // BAND-CHANGE CLEAR
  trk_sync #(.RESET_VALUE(1'b1)) u_valid_core_sync (
    .clk   (core_clk_free),
    .rst_n (core_free_rst_n),
    .d     (ctl_smp_valid),
    .q     (valid_core)
  );

  // 64 cycles (800 ns) cover three smp_clk edges at 5 MHz, so the sample side has stopped
  // its FIFO writes and configuration updates before the clear reaches its flops.
  always_ff @(posedge core_clk_free or negedge core_free_rst_n) begin
    if (!core_free_rst_n) begin
      invalid_count <= '0;
      band_clear <= 1'b0;
    end else if (valid_core) begin
      invalid_count <= '0;
      band_clear <= 1'b0;
    end else if (!band_clear) begin
      invalid_count <= invalid_count + 6'd1;
      band_clear <= (invalid_count == 6'd63);
    end
  end

  // REGISTER DOMAIN RESET
  // The core sees a register reset on the free clock, which runs in standby. A fall of the running
  // level is held until the gated core has sampled it, so that a register reset that begins and ends
  // while the root gate is closed still aborts the core's work on the first edge after the wake.
  // Neither flop has a reset, so that a core reset alone neither clears the sweep results nor hides a
  // register reset that overlaps it.
  trk_sync u_cfg_running_sync (
    .clk   (core_clk_free),
    .rst_n (1'b1),
    .d     (cfg_running),
    .q     (running_free)
  );

  always_ff @(posedge core_clk_free) begin
    if (!running_free) begin
      register_reset_held <= 1'b1;
    end else if (!core_running_seen) begin
      register_reset_held <= 1'b0;
    end
  end

  assign core_registers_running = running_free & ~register_reset_held;

  // SAMPLE DOMAIN STATUS
  trk_sync u_valid_smp_sync (
    .clk   (smp_clk_root),
    .rst_n (smp_rst_sync_n),
    .d     (ctl_smp_valid),
    .q     (smp_valid_sync)
  );

  trk_sync #(.RESET_VALUE(1'b1)) u_standby_smp_sync (
    .clk   (smp_clk_root),
    .rst_n (smp_rst_sync_n),
    .d     (ctl_standby_req),
    .q     (smp_standby)
  );

  always_ff @(posedge smp_clk_root or negedge smp_fe_rst_n) begin
    if (!smp_fe_rst_n) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= 1'b1;
    end
  end

  assign ctl_smp_ready = smp_ready;

endmodule
