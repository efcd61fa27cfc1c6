// Compares the clock and reset unit with a mutated copy at every port, on each global step.
module band_clear_miter (
  input logic core_clk,
  input logic cfg_clk,
  input logic smp_clk,
  input logic scan_clk,
  input logic scan_mode,
  input logic core_rst_n,
  input logic cfg_rst_n,
  input logic smp_rst_n,
  input logic ctl_standby_req,
  input logic ctl_smp_valid,
  input logic cfg_running,
  input logic core_running_seen
);

  logic        started = 1'b0;
  logic        unit_core_rst_n;
  logic [17:0] original_ports;
  logic [17:0] mutant_ports;

  // CORE RESET FIRST
  // The core reset is held from the first step to the first rising edge of core_clk, so that every
  // run begins in reset whatever the mutated counter held at power-up.
  always_ff @(posedge core_clk) started <= 1'b1;

  assign unit_core_rst_n = core_rst_n & started;

  // UNITS
  trk_clock_reset u_original (
    .core_clk, .cfg_clk, .smp_clk, .scan_clk, .scan_mode, .core_rst_n(unit_core_rst_n), .cfg_rst_n,
    .smp_rst_n, .ctl_standby_req, .ctl_smp_valid, .cfg_running, .core_running_seen,
    .ctl_standby_ack        (original_ports[0]),
    .ctl_smp_ready          (original_ports[1]),
    .core_registers_running (original_ports[2]),
    .core_clk_free          (original_ports[3]),
    .core_clk_gated         (original_ports[4]),
    .cfg_clk_root           (original_ports[5]),
    .smp_clk_root           (original_ports[6]),
    .core_rst_sync_n        (original_ports[7]),
    .core_free_rst_n        (original_ports[8]),
    .cfg_rst_sync_n         (original_ports[9]),
    .smp_rst_sync_n         (original_ports[10]),
    .smp_fe_rst_n           (original_ports[11]),
    .fifo_wr_rst_n          (original_ports[12]),
    .fifo_rd_rst_n          (original_ports[13]),
    .cfg_handshake_rst_n    (original_ports[14]),
    .core_standby           (original_ports[15]),
    .smp_valid_sync         (original_ports[16]),
    .smp_standby            (original_ports[17])
  );

  trk_clock_reset_mutant u_mutant (
    .core_clk, .cfg_clk, .smp_clk, .scan_clk, .scan_mode, .core_rst_n(unit_core_rst_n), .cfg_rst_n,
    .smp_rst_n, .ctl_standby_req, .ctl_smp_valid, .cfg_running, .core_running_seen,
    .ctl_standby_ack        (mutant_ports[0]),
    .ctl_smp_ready          (mutant_ports[1]),
    .core_registers_running (mutant_ports[2]),
    .core_clk_free          (mutant_ports[3]),
    .core_clk_gated         (mutant_ports[4]),
    .cfg_clk_root           (mutant_ports[5]),
    .smp_clk_root           (mutant_ports[6]),
    .core_rst_sync_n        (mutant_ports[7]),
    .core_free_rst_n        (mutant_ports[8]),
    .cfg_rst_sync_n         (mutant_ports[9]),
    .smp_rst_sync_n         (mutant_ports[10]),
    .smp_fe_rst_n           (mutant_ports[11]),
    .fifo_wr_rst_n          (mutant_ports[12]),
    .fifo_rd_rst_n          (mutant_ports[13]),
    .cfg_handshake_rst_n    (mutant_ports[14]),
    .core_standby           (mutant_ports[15]),
    .smp_valid_sync         (mutant_ports[16]),
    .smp_standby            (mutant_ports[17])
  );

  // PORTS
  always_comb begin
    assert (mutant_ports == original_ports);
  end

endmodule

// KIT CELL FUNCTIONS
// The clock mux and the clock gate are read as the functions their Liberty views give.
module sky130_fd_sc_hd__mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule

module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
