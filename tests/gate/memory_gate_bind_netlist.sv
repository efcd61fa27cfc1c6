// The netlist is flat and keeps the RTL paths as escaped names. The clock tree can put buffers
// between a gate and its macro, so the macro's own pins are observed. The scan bypass of a reset
// synchronizer is merged into its users, so the reset is taken at the second stage, which is the
// domain reset in functional mode.

bind tahr_trk memory_gate_monitor #(.PORT("u_nco_table port 0")) u_nco_table_port0_monitor (
  .clock          (\u_clock_reset/u_cfg_clock_mux/u_cell .X),
  .macro_clock    (\u_nco_table/u_macro .clk0),
  .macro_select_n (\u_nco_table/u_macro .csb0),
  .reset_n        (\u_clock_reset/u_cfg_reset/release_stage2$_DFF_PN0_ .Q)
);

bind tahr_trk memory_gate_monitor #(.PORT("u_nco_table port 1")) u_nco_table_port1_monitor (
  .clock          (\u_clock_reset/u_smp_clock_mux/u_cell .X),
  .macro_clock    (\u_nco_table/u_macro .clk1),
  .macro_select_n (\u_nco_table/u_macro .csb1),
  .reset_n        (\u_clock_reset/u_smp_fe_reset/release_stage2$_DFF_PN0_ .Q)
);

bind tahr_trk memory_gate_monitor #(.PORT("u_fft_bank0 port 0")) u_fft_bank0_port0_monitor (
  .clock          (\u_clock_reset/u_core_clock_gate/u_cell .GCLK),
  .macro_clock    (\u_fft_bank0/u_macro .clk0),
  .macro_select_n (\u_fft_bank0/u_macro .csb0),
  .reset_n        (\u_clock_reset/u_core_reset/release_stage2$_DFF_PN0_ .Q)
);

bind tahr_trk memory_gate_monitor #(.PORT("u_fft_bank0 port 1")) u_fft_bank0_port1_monitor (
  .clock          (\u_clock_reset/u_core_clock_gate/u_cell .GCLK),
  .macro_clock    (\u_fft_bank0/u_macro .clk1),
  .macro_select_n (\u_fft_bank0/u_macro .csb1),
  .reset_n        (\u_clock_reset/u_core_reset/release_stage2$_DFF_PN0_ .Q)
);

bind tahr_trk memory_gate_monitor #(.PORT("u_fft_bank1 port 0")) u_fft_bank1_port0_monitor (
  .clock          (\u_clock_reset/u_core_clock_gate/u_cell .GCLK),
  .macro_clock    (\u_fft_bank1/u_macro .clk0),
  .macro_select_n (\u_fft_bank1/u_macro .csb0),
  .reset_n        (\u_clock_reset/u_core_reset/release_stage2$_DFF_PN0_ .Q)
);

bind tahr_trk memory_gate_monitor #(.PORT("u_fft_bank1 port 1")) u_fft_bank1_port1_monitor (
  .clock          (\u_clock_reset/u_core_clock_gate/u_cell .GCLK),
  .macro_clock    (\u_fft_bank1/u_macro .clk1),
  .macro_select_n (\u_fft_bank1/u_macro .csb1),
  .reset_n        (\u_clock_reset/u_core_reset/release_stage2$_DFF_PN0_ .Q)
);

bind tahr_trk memory_gate_monitor #(.PORT("u_twiddle port 0")) u_twiddle_port0_monitor (
  .clock          (\u_clock_reset/u_cfg_clock_mux/u_cell .X),
  .macro_clock    (\u_twiddle/u_macro .clk0),
  .macro_select_n (\u_twiddle/u_macro .csb0),
  .reset_n        (\u_clock_reset/u_cfg_reset/release_stage2$_DFF_PN0_ .Q)
);

bind tahr_trk memory_gate_monitor #(.PORT("u_twiddle port 1")) u_twiddle_port1_monitor (
  .clock          (\u_clock_reset/u_core_clock_gate/u_cell .GCLK),
  .macro_clock    (\u_twiddle/u_macro .clk1),
  .macro_select_n (\u_twiddle/u_macro .csb1),
  .reset_n        (\u_clock_reset/u_core_reset/release_stage2$_DFF_PN0_ .Q)
);

bind tahr_trk memory_gate_monitor #(.PORT("u_capture_test port 0")) u_capture_test_port0_monitor (
  .clock          (\u_clock_reset/u_core_clock_gate/u_cell .GCLK),
  .macro_clock    (\u_capture_test/u_macro .clk0),
  .macro_select_n (\u_capture_test/u_macro .csb0),
  .reset_n        (\u_clock_reset/u_core_reset/release_stage2$_DFF_PN0_ .Q)
);

bind tahr_trk memory_gate_monitor #(.PORT("u_capture_test port 1")) u_capture_test_port1_monitor (
  .clock          (\u_clock_reset/u_core_clock_gate/u_cell .GCLK),
  .macro_clock    (\u_capture_test/u_macro .clk1),
  .macro_select_n (\u_capture_test/u_macro .csb1),
  .reset_n        (\u_clock_reset/u_core_reset/release_stage2$_DFF_PN0_ .Q)
);

bind tahr_trk memory_gate_monitor #(.PORT("u_capture_ref port 0")) u_capture_ref_port0_monitor (
  .clock          (\u_clock_reset/u_core_clock_gate/u_cell .GCLK),
  .macro_clock    (\u_capture_ref/u_macro .clk0),
  .macro_select_n (\u_capture_ref/u_macro .csb0),
  .reset_n        (\u_clock_reset/u_core_reset/release_stage2$_DFF_PN0_ .Q)
);

bind tahr_trk memory_gate_monitor #(.PORT("u_capture_ref port 1")) u_capture_ref_port1_monitor (
  .clock          (\u_clock_reset/u_core_clock_gate/u_cell .GCLK),
  .macro_clock    (\u_capture_ref/u_macro .clk1),
  .macro_select_n (\u_capture_ref/u_macro .csb1),
  .reset_n        (\u_clock_reset/u_core_reset/release_stage2$_DFF_PN0_ .Q)
);

bind tahr_trk memory_gate_monitor #(.PORT("u_spectrum port 0")) u_spectrum_port0_monitor (
  .clock          (\u_clock_reset/u_core_clock_gate/u_cell .GCLK),
  .macro_clock    (\u_spectrum/u_macro .clk0),
  .macro_select_n (\u_spectrum/u_macro .csb0),
  .reset_n        (\u_clock_reset/u_core_reset/release_stage2$_DFF_PN0_ .Q)
);

bind tahr_trk memory_gate_monitor #(.PORT("u_spectrum port 1")) u_spectrum_port1_monitor (
  .clock          (\u_clock_reset/u_cfg_clock_mux/u_cell .X),
  .macro_clock    (\u_spectrum/u_macro .clk1),
  .macro_select_n (\u_spectrum/u_macro .csb1),
  .reset_n        (\u_clock_reset/u_cfg_reset/release_stage2$_DFF_PN0_ .Q)
);

bind tahr_trk memory_gate_monitor #(.PORT("u_result_lo port 0")) u_result_lo_port0_monitor (
  .clock          (\u_clock_reset/u_core_clock_gate/u_cell .GCLK),
  .macro_clock    (\u_result_lo/u_macro .clk0),
  .macro_select_n (\u_result_lo/u_macro .csb0),
  .reset_n        (\u_clock_reset/u_core_reset/release_stage2$_DFF_PN0_ .Q)
);

bind tahr_trk memory_gate_monitor #(.PORT("u_result_lo port 1")) u_result_lo_port1_monitor (
  .clock          (\u_clock_reset/u_core_clock_gate/u_cell .GCLK),
  .macro_clock    (\u_result_lo/u_macro .clk1),
  .macro_select_n (\u_result_lo/u_macro .csb1),
  .reset_n        (\u_clock_reset/u_core_reset/release_stage2$_DFF_PN0_ .Q)
);

bind tahr_trk memory_gate_monitor #(.PORT("u_result_hi port 0")) u_result_hi_port0_monitor (
  .clock          (\u_clock_reset/u_core_clock_gate/u_cell .GCLK),
  .macro_clock    (\u_result_hi/u_macro .clk0),
  .macro_select_n (\u_result_hi/u_macro .csb0),
  .reset_n        (\u_clock_reset/u_core_reset/release_stage2$_DFF_PN0_ .Q)
);

bind tahr_trk memory_gate_monitor #(.PORT("u_result_hi port 1")) u_result_hi_port1_monitor (
  .clock          (\u_clock_reset/u_core_clock_gate/u_cell .GCLK),
  .macro_clock    (\u_result_hi/u_macro .clk1),
  .macro_select_n (\u_result_hi/u_macro .csb1),
  .reset_n        (\u_clock_reset/u_core_reset/release_stage2$_DFF_PN0_ .Q)
);
