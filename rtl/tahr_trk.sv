// Tahr-TRK tracking receiver top level.
module tahr_trk (
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        smp_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  input  logic        smp_rst_n,

  // CLOCK CONTROL
  input  logic        ctl_standby_req,
  output logic        ctl_standby_ack,
  input  logic        ctl_smp_valid,
  output logic        ctl_smp_ready,

  // ADC
  input  logic [13:0] adc_test_data,
  input  logic [13:0] adc_ref_data,

  // AXI4-LITE SLAVE
  input  logic [13:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [13:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // AXI4-STREAM MASTER
  output logic [63:0] m_axis_tdata,
  output logic [1:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // SCAN
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clock roots and resets
  logic        core_clk_free;
  logic        core_clk_gated;
  logic        cfg_clk_root;
  logic        smp_clk_root;
  logic        core_rst_sync_n;
  logic        core_free_rst_n;
  logic        cfg_rst_sync_n;
  logic        smp_rst_sync_n;
  logic        smp_fe_rst_n;
  logic        fifo_wr_rst_n;
  logic        fifo_rd_rst_n;
  logic        cfg_handshake_rst_n;
  logic        core_standby;
  logic        smp_valid_sync;
  logic        smp_standby;

  // register settings
  logic [2:0]  control;
  logic [8:0]  decimation;
  logic [4:0]  cic_shift;
  logic [15:0] gain_trim;
  logic [31:0] nco_freq;
  logic [31:0] bin_step;
  logic [15:0] loop_kp;
  logic [15:0] loop_ki;
  logic [4:0]  samples_log2;
  logic [15:0] point_count;
  logic [6:0]  band_half_width;
  logic        channel;
  logic [23:0] noise_recip;
  logic [4:0]  measure_samples_log2;
  logic [31:0] sweep_nco_freq;
  logic [31:0] sweep_bin_step;
  logic [6:0]  sweep_band_half_width;
  logic [23:0] sweep_noise_recip;
  logic        results_commit;
  logic [31:0] spectrum_seed;
  logic [1:0]  points_in_flight;
  logic        point_ready;
  logic        config_write;
  logic        cfg_running;
  logic        registers_running;
  logic        running_seen;
  logic        config_busy;
  logic        cfg_locked;
  logic        cfg_smp_ready;

  // commands and counts
  logic        sweep_req;
  logic        measure_req;
  logic        sweep_ack;
  logic        measure_ack;
  logic        sweep_busy;
  logic        measure_busy;
  logic        sweep_done;
  logic        drop_req;
  logic        drop_ack;
  logic        gap_req;
  logic        gap_ack;

  // register table ports
  logic [8:0]  table_address;
  logic [31:0] table_write_data;
  logic [3:0]  table_write_mask;
  logic        table_write_n;
  logic        nco_table_select_n;
  logic        twiddle_select_n;
  logic        spectrum_select_n;
  logic [31:0] nco_table_port0_data;
  logic [31:0] twiddle_port0_data;
  logic [31:0] spectrum_port1_data;

  // sample domain
  logic signed [13:0] adc_test_sample;
  logic signed [13:0] adc_ref_sample;
  logic [2:0]  smp_control;
  logic [8:0]  smp_decimation;
  logic [4:0]  smp_cic_shift;
  logic [15:0] smp_gain_trim;
  logic [31:0] smp_nco_freq;
  logic [15:0] smp_loop_kp;
  logic [15:0] smp_loop_ki;
  logic        smp_loop_mode;
  logic [31:0] smp_seed;
  logic        settle_restart;
  logic        seed_update;
  logic        smp_locked;
  logic [31:0] freq_word;
  logic        nco_table_port1_select_n;
  logic [7:0]  nco_table_port1_address;
  logic [31:0] nco_table_port1_data;
  logic signed [15:0] nco_cos;
  logic signed [15:0] nco_msin;
  logic signed [17:0] mixed_test_i;
  logic signed [17:0] mixed_test_q;
  logic signed [17:0] mixed_ref_i;
  logic signed [17:0] mixed_ref_q;
  logic        decimate;
  logic [41:0] comb_test_i;
  logic [41:0] comb_test_q;
  logic [41:0] comb_ref_i;
  logic [41:0] comb_ref_q;
  logic        ref_valid;
  logic        word_valid;
  logic signed [15:0] ref_i;
  logic signed [15:0] ref_q;
  logic signed [15:0] test_i;
  logic signed [15:0] test_q;

  // core domain
  logic        sample_valid;
  logic [64:0] sample_word;
  logic        loop_send;
  logic        loop_track;
  logic [31:0] loop_seed;
  logic        loop_ack;
  logic        frame_start;
  logic        frame_open;
  logic        frame_done;
  logic        fft_start;
  logic        fft_busy;
  logic        fft_done;
  logic [11:0] fft_cycles;
  logic        spectrum_start;
  logic        spectrum_busy;
  logic        spectrum_done;
  logic        sweep_abort;
  logic        results_clear;
  logic        point_start;
  logic        point_first;
  logic        point_last;
  logic        point_abort;
  logic        point_accepting;
  logic        point_done;
  logic        row_valid;
  logic [63:0] row_data;
  logic        result_space;
  logic [8:0]  result_count;

  // capture and FFT
  logic        capture_read;
  logic [8:0]  capture_address_a;
  logic [8:0]  capture_address_b;
  logic [31:0] capture_data_a;
  logic [31:0] capture_data_b;
  logic        capture_test_csb0;
  logic        capture_test_web0;
  logic [3:0]  capture_test_wmask0;
  logic [8:0]  capture_test_addr0;
  logic [31:0] capture_test_din0;
  logic [31:0] capture_test_dout0;
  logic        capture_test_csb1;
  logic [8:0]  capture_test_addr1;
  logic [31:0] capture_test_dout1;
  logic        capture_ref_csb0;
  logic        capture_ref_web0;
  logic [3:0]  capture_ref_wmask0;
  logic [8:0]  capture_ref_addr0;
  logic [31:0] capture_ref_din0;
  logic [31:0] capture_ref_dout0;
  logic        capture_ref_csb1;
  logic [8:0]  capture_ref_addr1;
  logic [31:0] capture_ref_dout1;
  logic        bank0_csb0;
  logic        bank0_web0;
  logic [3:0]  bank0_wmask0;
  logic [7:0]  bank0_addr0;
  logic [31:0] bank0_din0;
  logic        bank0_csb1;
  logic [7:0]  bank0_addr1;
  logic [31:0] bank0_dout1;
  logic        bank1_csb0;
  logic        bank1_web0;
  logic [3:0]  bank1_wmask0;
  logic [7:0]  bank1_addr0;
  logic [31:0] bank1_din0;
  logic        bank1_csb1;
  logic [7:0]  bank1_addr1;
  logic [31:0] bank1_dout1;
  logic        twiddle_port1_select_n;
  logic [7:0]  twiddle_port1_address;
  logic [31:0] twiddle_port1_data;

  // spectrum
  logic        power_request;
  logic [8:0]  power_bin;
  logic        power_valid;
  logic [31:0] power_value;
  logic        spectrum_csb0;
  logic        spectrum_web0;
  logic [3:0]  spectrum_wmask0;
  logic [8:0]  spectrum_addr0;
  logic [31:0] spectrum_din0;
  logic [31:0] spectrum_dout0;
  logic [8:0]  peak_bin;
  logic [31:0] peak_power;
  logic [47:0] band_power;
  logic [31:0] noise_power;
  logic [47:0] signal_power;
  logic [31:0] seed;

  // result memories
  logic        result_write_n;
  logic [8:0]  result_write_address;
  logic [63:0] result_write_data;
  logic        result_read_n;
  logic [8:0]  result_read_address;
  logic [63:0] result_read_data;

  // Port 0 read data of the FFT banks and result memories, the unit busy levels and the
  // scan inputs have no reader until scan insertion or at all.
  logic [31:0] unused_bank0_port0;
  logic [31:0] unused_bank1_port0;
  logic [31:0] unused_result_lo_port0;
  logic [31:0] unused_result_hi_port0;
  logic        unused_inputs;

  assign unused_inputs = ^{scan_en, scan_in, fft_busy, spectrum_busy};

  // SCAN
  // The chains are stitched after placement and then drive these outputs.
  assign scan_out = '0;

  // CLOCKS AND RESETS
  trk_clock_reset u_clock_reset (
    .core_clk            (core_clk),
    .cfg_clk             (cfg_clk),
    .smp_clk             (smp_clk),
    .scan_clk            (scan_clk),
    .scan_mode           (scan_mode),
    .core_rst_n          (core_rst_n),
    .cfg_rst_n           (cfg_rst_n),
    .smp_rst_n           (smp_rst_n),
    .ctl_standby_req     (ctl_standby_req),
    .ctl_standby_ack     (ctl_standby_ack),
    .ctl_smp_valid       (ctl_smp_valid),
    .ctl_smp_ready       (ctl_smp_ready),
    .cfg_running            (cfg_running),
    .core_running_seen      (running_seen),
    .core_registers_running (registers_running),
    .core_clk_free       (core_clk_free),
    .core_clk_gated      (core_clk_gated),
    .cfg_clk_root        (cfg_clk_root),
    .smp_clk_root        (smp_clk_root),
    .core_rst_sync_n     (core_rst_sync_n),
    .core_free_rst_n     (core_free_rst_n),
    .cfg_rst_sync_n      (cfg_rst_sync_n),
    .smp_rst_sync_n      (smp_rst_sync_n),
    .smp_fe_rst_n        (smp_fe_rst_n),
    .fifo_wr_rst_n       (fifo_wr_rst_n),
    .fifo_rd_rst_n       (fifo_rd_rst_n),
    .cfg_handshake_rst_n (cfg_handshake_rst_n),
    .core_standby        (core_standby),
    .smp_valid_sync      (smp_valid_sync),
    .smp_standby         (smp_standby)
  );

  // REGISTERS
  trk_registers u_registers (
    .scan_mode          (scan_mode),
    .clk                (cfg_clk_root),
    .rst_n              (cfg_rst_sync_n),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .running            (cfg_running),
    .control            (control),
    .decimation         (decimation),
    .cic_shift          (cic_shift),
    .gain_trim          (gain_trim),
    .nco_freq           (nco_freq),
    .bin_step           (bin_step),
    .loop_kp            (loop_kp),
    .loop_ki            (loop_ki),
    .samples_log2       (samples_log2),
    .point_count        (point_count),
    .band_half_width    (band_half_width),
    .channel            (channel),
    .noise_recip        (noise_recip),
    .config_write       (config_write),
    .config_busy        (config_busy),
    .locked             (cfg_locked),
    .smp_ready          (cfg_smp_ready),
    .standby            (core_standby),
    .result_count       (result_count),
    .sweep_req          (sweep_req),
    .measure_req        (measure_req),
    .sweep_ack          (sweep_ack),
    .measure_ack        (measure_ack),
    .sweep_busy         (sweep_busy),
    .measure_busy       (measure_busy),
    .sweep_done         (sweep_done),
    .drop_req           (drop_req),
    .drop_ack           (drop_ack),
    .gap_req            (gap_req),
    .gap_ack            (gap_ack),
    .peak_bin           (peak_bin),
    .peak_power         (peak_power),
    .band_power         (band_power),
    .noise_power        (noise_power),
    .signal_power       (signal_power),
    .seed               (seed),
    .fft_cycles         ({20'd0, fft_cycles}),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .table_write_mask   (table_write_mask),
    .table_write_n      (table_write_n),
    .nco_table_select_n (nco_table_select_n),
    .twiddle_select_n   (twiddle_select_n),
    .spectrum_select_n  (spectrum_select_n),
    .nco_table_data     (nco_table_port0_data),
    .twiddle_data       (twiddle_port0_data),
    .spectrum_data      (spectrum_port1_data)
  );

  // CONFIGURATION CROSSING
  trk_config_sync u_config_sync (
    .scan_mode            (scan_mode),
    .cfg_clk              (cfg_clk_root),
    .cfg_rst_n            (cfg_rst_sync_n),
    .cfg_write            (config_write),
    .cfg_control          (control),
    .cfg_decimation       (decimation),
    .cfg_cic_shift        (cic_shift),
    .cfg_gain_trim        (gain_trim),
    .cfg_nco_freq         (nco_freq),
    .cfg_loop_kp          (loop_kp),
    .cfg_loop_ki          (loop_ki),
    .config_busy          (config_busy),
    .cfg_locked           (cfg_locked),
    .cfg_smp_ready        (cfg_smp_ready),
    .core_clk             (core_clk_gated),
    .core_rst_n           (core_rst_sync_n),
    .core_send            (loop_send),
    .core_loop_mode       (loop_track),
    .core_seed            (loop_seed),
    .core_ack             (loop_ack),
    .smp_clk              (smp_clk_root),
    .smp_rst_n            (smp_rst_sync_n),
    .cfg_handshake_rst_n  (cfg_handshake_rst_n),
    .seed_handshake_rst_n (fifo_wr_rst_n),
    .smp_valid_sync       (smp_valid_sync),
    .smp_locked           (smp_locked),
    .smp_ready            (ctl_smp_ready),
    .smp_control          (smp_control),
    .smp_decimation       (smp_decimation),
    .smp_cic_shift        (smp_cic_shift),
    .smp_gain_trim        (smp_gain_trim),
    .smp_nco_freq         (smp_nco_freq),
    .smp_loop_kp          (smp_loop_kp),
    .smp_loop_ki          (smp_loop_ki),
    .smp_loop_mode        (smp_loop_mode),
    .smp_seed             (smp_seed),
    .settle_restart       (settle_restart),
    .seed_update          (seed_update)
  );

  // ADC INPUT REGISTERS
  always_ff @(posedge smp_clk_root or negedge smp_fe_rst_n) begin
    if (!smp_fe_rst_n) begin
      adc_test_sample <= '0;
      adc_ref_sample <= '0;
    end else begin
      adc_test_sample <= adc_test_data;
      adc_ref_sample <= adc_ref_data;
    end
  end

  // NCO AND MIXERS
  trk_nco u_nco (
    .clk         (smp_clk_root),
    .rst_n       (smp_fe_rst_n),
    .nco_run     (smp_control[0]),
    .freq_word   (freq_word),
    .table_csb1  (nco_table_port1_select_n),
    .table_addr1 (nco_table_port1_address),
    .table_dout1 (nco_table_port1_data),
    .cos_out     (nco_cos),
    .msin_out    (nco_msin)
  );

  trk_mixer u_mixer_test_i (
    .clk    (smp_clk_root),
    .rst_n  (smp_fe_rst_n),
    .sample (adc_test_sample),
    .lo     (nco_cos),
    .mixed  (mixed_test_i)
  );

  trk_mixer u_mixer_test_q (
    .clk    (smp_clk_root),
    .rst_n  (smp_fe_rst_n),
    .sample (adc_test_sample),
    .lo     (nco_msin),
    .mixed  (mixed_test_q)
  );

  trk_mixer u_mixer_ref_i (
    .clk    (smp_clk_root),
    .rst_n  (smp_fe_rst_n),
    .sample (adc_ref_sample),
    .lo     (nco_cos),
    .mixed  (mixed_ref_i)
  );

  trk_mixer u_mixer_ref_q (
    .clk    (smp_clk_root),
    .rst_n  (smp_fe_rst_n),
    .sample (adc_ref_sample),
    .lo     (nco_msin),
    .mixed  (mixed_ref_q)
  );

  // CIC DECIMATORS
  trk_cic u_cic_test_i (
    .scan_mode(scan_mode),
    .clk      (smp_clk_root),
    .rst_n    (smp_fe_rst_n),
    .sample   (mixed_test_i),
    .decimate (decimate),
    .comb_out (comb_test_i)
  );

  trk_cic u_cic_test_q (
    .scan_mode(scan_mode),
    .clk      (smp_clk_root),
    .rst_n    (smp_fe_rst_n),
    .sample   (mixed_test_q),
    .decimate (decimate),
    .comb_out (comb_test_q)
  );

  trk_cic u_cic_ref_i (
    .scan_mode(scan_mode),
    .clk      (smp_clk_root),
    .rst_n    (smp_fe_rst_n),
    .sample   (mixed_ref_i),
    .decimate (decimate),
    .comb_out (comb_ref_i)
  );

  trk_cic u_cic_ref_q (
    .scan_mode(scan_mode),
    .clk      (smp_clk_root),
    .rst_n    (smp_fe_rst_n),
    .sample   (mixed_ref_q),
    .decimate (decimate),
    .comb_out (comb_ref_q)
  );

  trk_cic_trim u_cic_trim (
    .scan_mode      (scan_mode),
    .clk            (smp_clk_root),
    .rst_n          (smp_fe_rst_n),
    .decimation     (smp_decimation),
    .cic_shift      (smp_cic_shift),
    .gain_trim      (smp_gain_trim),
    .settle_restart (settle_restart),
    .decimate       (decimate),
    .comb_ref_i     (comb_ref_i),
    .comb_ref_q     (comb_ref_q),
    .comb_test_i    (comb_test_i),
    .comb_test_q    (comb_test_q),
    .ref_valid      (ref_valid),
    .word_valid     (word_valid),
    .ref_i          (ref_i),
    .ref_q          (ref_q),
    .test_i         (test_i),
    .test_q         (test_q)
  );

  // TRACKING LOOP
  trk_loop u_loop (
    .scan_mode   (scan_mode),
    .clk         (smp_clk_root),
    .rst_n       (smp_fe_rst_n),
    .ref_valid   (ref_valid),
    .ref_i       (ref_i),
    .ref_q       (ref_q),
    .loop_kp     (smp_loop_kp),
    .loop_ki     (smp_loop_ki),
    .loop_enable (smp_control[1]),
    .nco_freq    (smp_nco_freq),
    .track       (smp_loop_mode),
    .seed        (smp_seed),
    .seed_load   (seed_update),
    .freq_word   (freq_word),
    .locked      (smp_locked)
  );

  // SAMPLE CROSSING
  trk_sample_fifo u_sample_fifo (
    .scan_mode      (scan_mode),
    .smp_clk        (smp_clk_root),
    .fifo_wr_rst_n  (fifo_wr_rst_n),
    .smp_fe_rst_n   (smp_fe_rst_n),
    .smp_valid_sync (smp_valid_sync),
    .smp_standby    (smp_standby),
    .settle_restart (settle_restart),
    .test_pattern   (smp_control[2]),
    .cic_valid      (word_valid),
    .cic_word       ({test_i, test_q, ref_i, ref_q}),
    .core_clk       (core_clk_gated),
    .core_rst_n     (core_rst_sync_n),
    .fifo_rd_rst_n  (fifo_rd_rst_n),
    .sample_valid   (sample_valid),
    .sample_word    (sample_word)
  );

  // SEQUENCER
  trk_sequencer u_sequencer (
    .clk             (core_clk_gated),
    .rst_n           (core_rst_sync_n),
    .scan_mode       (scan_mode),
    .registers_running (registers_running),
    .running_seen    (running_seen),
    .sweep_req       (sweep_req),
    .measure_req     (measure_req),
    .sweep_ack       (sweep_ack),
    .measure_ack     (measure_ack),
    .sweep_busy      (sweep_busy),
    .measure_busy    (measure_busy),
    .sweep_done      (sweep_done),
    .point_count     (point_count),
    .samples_log2    (samples_log2),
    .nco_freq        (nco_freq),
    .bin_step        (bin_step),
    .band_half_width (band_half_width),
    .noise_recip     (noise_recip),
    .measure_samples_log2  (measure_samples_log2),
    .sweep_nco_freq        (sweep_nco_freq),
    .sweep_bin_step        (sweep_bin_step),
    .sweep_band_half_width (sweep_band_half_width),
    .sweep_noise_recip     (sweep_noise_recip),
    .loop_send       (loop_send),
    .loop_track      (loop_track),
    .loop_seed       (loop_seed),
    .loop_ack        (loop_ack),
    .spectrum_seed   (spectrum_seed),
    .frame_start     (frame_start),
    .frame_open      (frame_open),
    .frame_done      (frame_done),
    .fft_start       (fft_start),
    .fft_done        (fft_done),
    .spectrum_start  (spectrum_start),
    .spectrum_done   (spectrum_done),
    .sweep_abort     (sweep_abort),
    .results_clear   (results_clear),
    .results_commit  (results_commit),
    .result_space    (result_space),
    .points_in_flight (points_in_flight),
    .point_ready     (point_ready),
    .point_start     (point_start),
    .point_first     (point_first),
    .point_last      (point_last),
    .point_abort     (point_abort),
    .point_accepting (point_accepting),
    .point_done      (point_done),
    .sample_valid    (sample_valid),
    .sample_gap      (sample_word[64]),
    .drop_req        (drop_req),
    .drop_ack        (drop_ack),
    .gap_req         (gap_req),
    .gap_ack         (gap_ack)
  );

  // CAPTURE
  trk_capture u_capture (
    .scan_mode     (scan_mode),
    .clk           (core_clk_gated),
    .rst_n         (core_rst_sync_n),
    .frame_start   (frame_start),
    .cancel        (sweep_abort),
    .frame_open    (frame_open),
    .frame_done    (frame_done),
    .sample_valid  (sample_valid),
    .sample_word   (sample_word),
    .channel       (channel),
    .fft_read      (capture_read),
    .fft_address_a (capture_address_a),
    .fft_address_b (capture_address_b),
    .fft_data_a    (capture_data_a),
    .fft_data_b    (capture_data_b),
    .test_csb0     (capture_test_csb0),
    .test_web0     (capture_test_web0),
    .test_wmask0   (capture_test_wmask0),
    .test_addr0    (capture_test_addr0),
    .test_din0     (capture_test_din0),
    .test_dout0    (capture_test_dout0),
    .test_csb1     (capture_test_csb1),
    .test_addr1    (capture_test_addr1),
    .test_dout1    (capture_test_dout1),
    .ref_csb0      (capture_ref_csb0),
    .ref_web0      (capture_ref_web0),
    .ref_wmask0    (capture_ref_wmask0),
    .ref_addr0     (capture_ref_addr0),
    .ref_din0      (capture_ref_din0),
    .ref_dout0     (capture_ref_dout0),
    .ref_csb1      (capture_ref_csb1),
    .ref_addr1     (capture_ref_addr1),
    .ref_dout1     (capture_ref_dout1)
  );

  // FFT
  trk_fft u_fft (
    .scan_mode         (scan_mode),
    .clk               (core_clk_gated),
    .rst_n             (core_rst_sync_n),
    .start             (fft_start),
    .cancel            (sweep_abort),
    .results_clear     (results_clear),
    .results_commit    (results_commit),
    .busy              (fft_busy),
    .done              (fft_done),
    .fft_cycles        (fft_cycles),
    .capture_read      (capture_read),
    .capture_address_a (capture_address_a),
    .capture_address_b (capture_address_b),
    .capture_data_a    (capture_data_a),
    .capture_data_b    (capture_data_b),
    .bank0_csb0        (bank0_csb0),
    .bank0_web0        (bank0_web0),
    .bank0_wmask0      (bank0_wmask0),
    .bank0_addr0       (bank0_addr0),
    .bank0_din0        (bank0_din0),
    .bank0_csb1        (bank0_csb1),
    .bank0_addr1       (bank0_addr1),
    .bank0_dout1       (bank0_dout1),
    .bank1_csb0        (bank1_csb0),
    .bank1_web0        (bank1_web0),
    .bank1_wmask0      (bank1_wmask0),
    .bank1_addr0       (bank1_addr0),
    .bank1_din0        (bank1_din0),
    .bank1_csb1        (bank1_csb1),
    .bank1_addr1       (bank1_addr1),
    .bank1_dout1       (bank1_dout1),
    .twiddle_csb1      (twiddle_port1_select_n),
    .twiddle_addr1     (twiddle_port1_address),
    .twiddle_dout1     (twiddle_port1_data),
    .power_request     (power_request),
    .power_bin         (power_bin),
    .power_valid       (power_valid),
    .power_value       (power_value)
  );

  // SPECTRUM
  trk_spectrum u_spectrum_unit (
    .scan_mode       (scan_mode),
    .clk             (core_clk_gated),
    .rst_n           (core_rst_sync_n),
    .start           (spectrum_start),
    .cancel          (sweep_abort),
    .results_clear   (results_clear),
    .results_commit  (results_commit),
    .busy            (spectrum_busy),
    .done            (spectrum_done),
    .band_half_width (sweep_band_half_width),
    .noise_recip     (sweep_noise_recip),
    .nco_freq        (sweep_nco_freq),
    .bin_step        (sweep_bin_step),
    .power_request   (power_request),
    .power_bin       (power_bin),
    .power_valid     (power_valid),
    .power_value     (power_value),
    .spectrum_csb0   (spectrum_csb0),
    .spectrum_web0   (spectrum_web0),
    .spectrum_wmask0 (spectrum_wmask0),
    .spectrum_addr0  (spectrum_addr0),
    .spectrum_din0   (spectrum_din0),
    .spectrum_dout0  (spectrum_dout0),
    .seed            (spectrum_seed),
    .result_peak_bin     (peak_bin),
    .result_peak_power   (peak_power),
    .result_band_power   (band_power),
    .result_noise_power  (noise_power),
    .result_signal_power (signal_power),
    .result_seed         (seed)
  );

  // RATIO AND RESULT STREAM
  trk_ratio u_ratio (
    .scan_mode       (scan_mode),
    .clk             (core_clk_gated),
    .rst_n           (core_rst_sync_n),
    .sample_valid    (sample_valid),
    .sample_word     (sample_word),
    .samples_log2    (measure_samples_log2),
    .point_start     (point_start),
    .point_first     (point_first),
    .point_last      (point_last),
    .point_abort     (point_abort),
    .point_ready     (point_ready),
    .point_accepting (point_accepting),
    .point_done      (point_done),
    .row_valid       (row_valid),
    .row_data        (row_data)
  );

  // The clock controller exports no gate enable, so the stream refills only while standby
  // is not acknowledged. The acknowledge rises one edge after the gate closes.
  trk_result_stream u_result_stream (
    .scan_mode            (scan_mode),
    .clk_gated            (core_clk_gated),
    .rst_gated_n          (core_rst_sync_n),
    .clk_free             (core_clk_free),
    .rst_free_n           (core_free_rst_n),
    .gate_open            (~core_standby),
    .row_valid            (row_valid),
    .row_data             (row_data),
    .points_in_flight     (points_in_flight),
    .result_space         (result_space),
    .result_count         (result_count),
    .memory_write_n       (result_write_n),
    .memory_write_address (result_write_address),
    .memory_write_data    (result_write_data),
    .memory_read_n        (result_read_n),
    .memory_read_address  (result_read_address),
    .memory_read_data     (result_read_data),
    .m_axis_tdata         (m_axis_tdata),
    .m_axis_tuser         (m_axis_tuser),
    .m_axis_tlast         (m_axis_tlast),
    .m_axis_tvalid        (m_axis_tvalid),
    .m_axis_tready        (m_axis_tready)
  );

  // MEMORIES
  trk_sram_256x32 u_nco_table (
    .scan_mode (scan_mode),
    .clk0      (cfg_clk_root),
    .rst0_n    (cfg_rst_sync_n),
    .csb0      (nco_table_select_n),
    .web0      (table_write_n),
    .wmask0    (table_write_mask),
    .addr0     (table_address[7:0]),
    .din0      (table_write_data),
    .dout0     (nco_table_port0_data),
    .clk1      (smp_clk_root),
    .rst1_n    (smp_fe_rst_n),
    .csb1      (nco_table_port1_select_n),
    .addr1     (nco_table_port1_address),
    .dout1     (nco_table_port1_data)
  );

  trk_sram_256x32 u_fft_bank0 (
    .scan_mode (scan_mode),
    .clk0      (core_clk_gated),
    .rst0_n    (core_rst_sync_n),
    .csb0      (bank0_csb0),
    .web0      (bank0_web0),
    .wmask0    (bank0_wmask0),
    .addr0     (bank0_addr0),
    .din0      (bank0_din0),
    .dout0     (unused_bank0_port0),
    .clk1      (core_clk_gated),
    .rst1_n    (core_rst_sync_n),
    .csb1      (bank0_csb1),
    .addr1     (bank0_addr1),
    .dout1     (bank0_dout1)
  );

  trk_sram_256x32 u_fft_bank1 (
    .scan_mode (scan_mode),
    .clk0      (core_clk_gated),
    .rst0_n    (core_rst_sync_n),
    .csb0      (bank1_csb0),
    .web0      (bank1_web0),
    .wmask0    (bank1_wmask0),
    .addr0     (bank1_addr0),
    .din0      (bank1_din0),
    .dout0     (unused_bank1_port0),
    .clk1      (core_clk_gated),
    .rst1_n    (core_rst_sync_n),
    .csb1      (bank1_csb1),
    .addr1     (bank1_addr1),
    .dout1     (bank1_dout1)
  );

  trk_sram_256x32 u_twiddle (
    .scan_mode (scan_mode),
    .clk0      (cfg_clk_root),
    .rst0_n    (cfg_rst_sync_n),
    .csb0      (twiddle_select_n),
    .web0      (table_write_n),
    .wmask0    (table_write_mask),
    .addr0     (table_address[7:0]),
    .din0      (table_write_data),
    .dout0     (twiddle_port0_data),
    .clk1      (core_clk_gated),
    .rst1_n    (core_rst_sync_n),
    .csb1      (twiddle_port1_select_n),
    .addr1     (twiddle_port1_address),
    .dout1     (twiddle_port1_data)
  );

  trk_sram_512x32 u_capture_test (
    .scan_mode (scan_mode),
    .clk0      (core_clk_gated),
    .rst0_n    (core_rst_sync_n),
    .csb0      (capture_test_csb0),
    .web0      (capture_test_web0),
    .wmask0    (capture_test_wmask0),
    .addr0     (capture_test_addr0),
    .din0      (capture_test_din0),
    .dout0     (capture_test_dout0),
    .clk1      (core_clk_gated),
    .rst1_n    (core_rst_sync_n),
    .csb1      (capture_test_csb1),
    .addr1     (capture_test_addr1),
    .dout1     (capture_test_dout1)
  );

  trk_sram_512x32 u_capture_ref (
    .scan_mode (scan_mode),
    .clk0      (core_clk_gated),
    .rst0_n    (core_rst_sync_n),
    .csb0      (capture_ref_csb0),
    .web0      (capture_ref_web0),
    .wmask0    (capture_ref_wmask0),
    .addr0     (capture_ref_addr0),
    .din0      (capture_ref_din0),
    .dout0     (capture_ref_dout0),
    .clk1      (core_clk_gated),
    .rst1_n    (core_rst_sync_n),
    .csb1      (capture_ref_csb1),
    .addr1     (capture_ref_addr1),
    .dout1     (capture_ref_dout1)
  );

  trk_sram_512x32 u_spectrum (
    .scan_mode (scan_mode),
    .clk0      (core_clk_gated),
    .rst0_n    (core_rst_sync_n),
    .csb0      (spectrum_csb0),
    .web0      (spectrum_web0),
    .wmask0    (spectrum_wmask0),
    .addr0     (spectrum_addr0),
    .din0      (spectrum_din0),
    .dout0     (spectrum_dout0),
    .clk1      (cfg_clk_root),
    .rst1_n    (cfg_rst_sync_n),
    .csb1      (spectrum_select_n),
    .addr1     (table_address),
    .dout1     (spectrum_port1_data)
  );

  trk_sram_512x32 u_result_lo (
    .scan_mode (scan_mode),
    .clk0      (core_clk_gated),
    .rst0_n    (core_rst_sync_n),
    .csb0      (result_write_n),
    .web0      (1'b0),
    .wmask0    (4'hf),
    .addr0     (result_write_address),
    .din0      (result_write_data[31:0]),
    .dout0     (unused_result_lo_port0),
    .clk1      (core_clk_gated),
    .rst1_n    (core_rst_sync_n),
    .csb1      (result_read_n),
    .addr1     (result_read_address),
    .dout1     (result_read_data[31:0])
  );

  trk_sram_512x32 u_result_hi (
    .scan_mode (scan_mode),
    .clk0      (core_clk_gated),
    .rst0_n    (core_rst_sync_n),
    .csb0      (result_write_n),
    .web0      (1'b0),
    .wmask0    (4'hf),
    .addr0     (result_write_address),
    .din0      (result_write_data[63:32]),
    .dout0     (unused_result_hi_port0),
    .clk1      (core_clk_gated),
    .rst1_n    (core_rst_sync_n),
    .csb1      (result_read_n),
    .addr1     (result_read_address),
    .dout1     (result_read_data[63:32])
  );

endmodule
