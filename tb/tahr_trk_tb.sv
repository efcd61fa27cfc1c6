`timescale 1ns/1ps

module tahr_trk_tb;

  // REGISTER MAP
  localparam logic [13:0] ID_ADDR              = 14'h000;
  localparam logic [13:0] CONTROL_ADDR         = 14'h004;
  localparam logic [13:0] COMMAND_ADDR         = 14'h008;
  localparam logic [13:0] STATUS_ADDR          = 14'h00C;
  localparam logic [13:0] DECIMATION_ADDR      = 14'h010;
  localparam logic [13:0] CIC_SHIFT_ADDR       = 14'h014;
  localparam logic [13:0] GAIN_TRIM_ADDR       = 14'h018;
  localparam logic [13:0] NCO_FREQ_ADDR        = 14'h01C;
  localparam logic [13:0] BIN_STEP_ADDR        = 14'h020;
  localparam logic [13:0] LOOP_KP_ADDR         = 14'h024;
  localparam logic [13:0] LOOP_KI_ADDR         = 14'h028;
  localparam logic [13:0] SAMPLES_LOG2_ADDR    = 14'h02C;
  localparam logic [13:0] POINT_COUNT_ADDR     = 14'h030;
  localparam logic [13:0] SWEEP_CONFIG_ADDR    = 14'h034;
  localparam logic [13:0] NOISE_RECIP_ADDR     = 14'h038;
  localparam logic [13:0] PEAK_BIN_ADDR        = 14'h040;
  localparam logic [13:0] PEAK_POWER_ADDR      = 14'h044;
  localparam logic [13:0] BAND_POWER_LO_ADDR   = 14'h048;
  localparam logic [13:0] BAND_POWER_HI_ADDR   = 14'h04C;
  localparam logic [13:0] NOISE_POWER_ADDR     = 14'h050;
  localparam logic [13:0] SIGNAL_POWER_LO_ADDR = 14'h054;
  localparam logic [13:0] SIGNAL_POWER_HI_ADDR = 14'h058;
  localparam logic [13:0] SEED_ADDR            = 14'h05C;
  localparam logic [13:0] DROP_COUNT_ADDR      = 14'h060;
  localparam logic [13:0] GAP_COUNT_ADDR       = 14'h064;
  localparam logic [13:0] FFT_CYCLES_ADDR      = 14'h068;
  localparam logic [13:0] NCO_TABLE_BASE       = 14'h1000;
  localparam logic [13:0] TWIDDLE_BASE         = 14'h1400;
  localparam logic [13:0] SPECTRUM_BASE        = 14'h1800;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  localparam logic [31:0] ID_VALUE     = 32'h54524B03;
  localparam logic [31:0] NCO_RUN      = 32'h1;
  localparam logic [31:0] LOOP_ENABLE  = 32'h2;
  localparam logic [31:0] TEST_PATTERN = 32'h4;

  localparam int SWEEP_BUSY   = 0;
  localparam int MEASURE_BUSY = 1;
  localparam int SWEEP_DONE   = 2;
  localparam int LOCKED       = 3;
  localparam int SMP_READY    = 4;
  localparam int STANDBY      = 5;
  localparam int CONFIG_BUSY  = 6;

  localparam int FFT_BUTTERFLIES     = 2304;
  localparam int FFT_CYCLES_LIMIT    = 2600;
  localparam int CORE_STOP_LIMIT     = 4;
  localparam int SMP_RESTART_LIMIT   = 16;
  localparam int STANDBY_EDGE        = 3;
  localparam int BAND_CLEAR_CYCLES   = 64;
  localparam int TABLE_WORDS         = 256;
  localparam int SPECTRUM_BINS       = 512;
  localparam int CASE_WORDS          = 20;
  localparam int CASE_LIMIT          = 32;
  localparam logic [31:0] HEX_FILL   = 32'hFFFFFFFF;

  // Loop gains and tone used by the tracking checks. The loop locks from any
  // phase within about 230 reference outputs with these gains, and does not
  // pull in from 40 bins away.
  localparam logic [31:0] TRACK_NCO_FREQ  = 32'h2000_0000;
  localparam int          TRACK_KP        = 34000;
  localparam int          TRACK_KI        = 800;
  localparam int          TRACK_BIN       = -40;
  localparam real         TRACK_AMPLITUDE = 4000.0;

  // CLOCKS
  real core_period = 12.5;
  real smp_period  = 16.666;
  logic core_clk = 0;
  logic cfg_clk  = 0;
  logic smp_clk  = 0;
  logic scan_clk = 0;
  bit   clocks_on  = 1;
  bit   smp_enable = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 12.5;
    while (clocks_on) begin
      #(core_period / 2.0);
      core_clk = 1;
      cfg_clk  = !cfg_clk;
      #(core_period / 2.0);
      core_clk = 0;
    end
  end

  initial begin
    forever begin
      if (!(smp_enable && clocks_on))
        wait (smp_enable && clocks_on);
      #(smp_period / 2.0);
      smp_clk = 1;
      #(smp_period / 2.0);
      smp_clk = 0;
    end
  end

  initial begin
    while (clocks_on) begin
      #25.0;
      scan_clk = !scan_clk;
    end
  end

  // DUT
  logic        core_rst_n = 0;
  logic        cfg_rst_n  = 0;
  logic        smp_rst_n  = 0;
  logic        ctl_standby_req = 0;
  wire         ctl_standby_ack;
  logic        ctl_smp_valid = 1;
  wire         ctl_smp_ready;
  logic [13:0] adc_test_data = 0;
  logic [13:0] adc_ref_data  = 0;

  logic [13:0] s_axi_awaddr  = 0;
  logic        s_axi_awvalid = 0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata   = 0;
  logic [3:0]  s_axi_wstrb   = 0;
  logic        s_axi_wvalid  = 0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready  = 1;
  logic [13:0] s_axi_araddr  = 0;
  logic        s_axi_arvalid = 0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready  = 1;

  wire  [63:0] m_axis_tdata;
  wire  [1:0]  m_axis_tuser;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 0;

  logic        scan_mode = 0;
  logic        scan_en   = 0;
  logic [7:0]  scan_in   = 0;
  wire  [7:0]  scan_out;

  tahr_trk dut (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .smp_clk         (smp_clk),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .smp_rst_n       (smp_rst_n),
    .ctl_standby_req (ctl_standby_req),
    .ctl_standby_ack (ctl_standby_ack),
    .ctl_smp_valid   (ctl_smp_valid),
    .ctl_smp_ready   (ctl_smp_ready),
    .adc_test_data   (adc_test_data),
    .adc_ref_data    (adc_ref_data),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // REPORTING
  string test_name = "";
  int    error_count = 0;
  bit    run_finished = 0;
  real   watchdog_us = 2000.0;
  bit    verbose = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL at %0.3f us: %s", $realtime / 1000.0, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f us] %s", $realtime / 1000.0, message);
  endfunction

  // Clocks stop before the last line, because the memory models print on
  // their own clock edges and the last line must be the verdict.
  task automatic finish_run();
    if (run_finished)
      return;
    run_finished = 1;
    clocks_on = 0;
    #500.0;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

  initial begin
    #1.0;
    while ($realtime < watchdog_us * 1000.0 && error_count <= 40)
      #1000.0;
    if (error_count <= 40)
      fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
    finish_run();
  end

  // AXI4-LITE MASTER
  // Every channel is driven and sampled at the falling edge of cfg_clk, so a
  // handshake seen there completes at the next rising edge. One process
  // carries out every transfer. Callers only post a request and wait, because
  // the simulator copies a task body into each call site.
  bit axi_busy = 0;
  bit axi_lost = 0;
  bit axi_request = 0;
  bit axi_complete = 0;

  bit          request_write, request_read;
  logic [13:0] request_write_addr, request_read_addr;
  logic [31:0] request_write_data;
  logic [3:0]  request_write_strb;
  int          request_aw_delay, request_w_delay, request_ar_delay, request_b_stall, request_r_stall;
  logic [1:0]  answer_bresp, answer_rresp;
  logic [31:0] answer_rdata;

  task automatic axi_idle_channels();
    s_axi_awvalid = 0;
    s_axi_wvalid  = 0;
    s_axi_arvalid = 0;
    s_axi_bready  = 1;
    s_axi_rready  = 1;
  endtask

  task automatic axi_transfer(
      input  bit          do_write,
      input  logic [13:0] write_addr,
      input  logic [31:0] write_data,
      input  logic [3:0]  write_strb,
      input  int          aw_delay,
      input  int          w_delay,
      input  bit          do_read,
      input  logic [13:0] read_addr,
      input  int          ar_delay,
      input  int          b_stall,
      input  int          r_stall,
      output logic [1:0]  write_resp,
      output logic [31:0] read_data,
      output logic [1:0]  read_resp);
    while (axi_busy)
      @(negedge cfg_clk);
    axi_busy = 1;
    request_write = do_write;
    request_write_addr = write_addr;
    request_write_data = write_data;
    request_write_strb = write_strb;
    request_aw_delay = aw_delay;
    request_w_delay = w_delay;
    request_read = do_read;
    request_read_addr = read_addr;
    request_ar_delay = ar_delay;
    request_b_stall = b_stall;
    request_r_stall = r_stall;
    axi_request = 1;
    wait (axi_complete);
    axi_complete = 0;
    write_resp = answer_bresp;
    read_data = answer_rdata;
    read_resp = answer_rresp;
    axi_busy = 0;
  endtask

  initial begin : axi_master
    int   cycle;
    bit   aw_fire, w_fire, ar_fire;
    bit   aw_done, w_done, ar_done, b_done, r_done;
    int   b_waited, r_waited;
    logic [1:0]  held_bresp;
    logic [1:0]  held_rresp;
    logic [31:0] held_rdata;
    forever begin
      wait (axi_request);
      axi_request = 0;
      cycle = 0;
      aw_fire = 0;
      w_fire = 0;
      ar_fire = 0;
      aw_done = !request_write;
      w_done = !request_write;
      b_done = !request_write;
      ar_done = !request_read;
      r_done = !request_read;
      b_waited = 0;
      r_waited = 0;
      answer_bresp = 2'bxx;
      answer_rresp = 2'bxx;
      answer_rdata = 32'hxxxxxxxx;
      axi_lost = 0;
      while (!(b_done && r_done)) begin
        @(negedge cfg_clk);

        // a transfer in flight at cfg_rst_n is lost
        if (!cfg_rst_n) begin
          axi_idle_channels();
          axi_lost = 1;
          break;
        end

        // Address and data are invalid once taken, so they are changed at
        // once to catch a slave that samples them again.
        if (aw_fire) begin
          s_axi_awvalid = 0;
          s_axi_awaddr = ~s_axi_awaddr;
          aw_done = 1;
        end
        if (w_fire) begin
          s_axi_wvalid = 0;
          s_axi_wdata = ~s_axi_wdata;
          s_axi_wstrb = ~s_axi_wstrb;
          w_done = 1;
        end
        if (ar_fire) begin
          s_axi_arvalid = 0;
          s_axi_araddr = ~s_axi_araddr;
          ar_done = 1;
        end

        if (!aw_done && !s_axi_awvalid && cycle >= request_aw_delay) begin
          s_axi_awaddr  = request_write_addr;
          s_axi_awvalid = 1;
        end
        if (!w_done && !s_axi_wvalid && cycle >= request_w_delay) begin
          s_axi_wdata  = request_write_data;
          s_axi_wstrb  = request_write_strb;
          s_axi_wvalid = 1;
        end
        if (!ar_done && !s_axi_arvalid && cycle >= request_ar_delay) begin
          s_axi_araddr  = request_read_addr;
          s_axi_arvalid = 1;
        end

        aw_fire = s_axi_awvalid && s_axi_awready;
        w_fire  = s_axi_wvalid && s_axi_wready;
        ar_fire = s_axi_arvalid && s_axi_arready;

        // write response, with an optional stall of bready
        if (!b_done && s_axi_bvalid) begin
          if (!(aw_done && w_done))
            fail($sformatf("AXI: write response to 0x%04h before its address and data were taken",
                           request_write_addr));
          if (b_waited == 0)
            held_bresp = s_axi_bresp;
          else if (s_axi_bresp !== held_bresp)
            fail("AXI: bresp changed while bready was low");
          if (b_waited < request_b_stall) begin
            s_axi_bready = 0;
            b_waited++;
          end else begin
            s_axi_bready = 1;
            answer_bresp = s_axi_bresp;
            b_done = 1;
          end
        end else if (!b_done && b_waited > 0) begin
          fail("AXI: bvalid fell before bready");
        end

        // read response, with an optional stall of rready
        if (!r_done && s_axi_rvalid) begin
          if (!ar_done)
            fail($sformatf("AXI: read data for 0x%04h before its address was taken", request_read_addr));
          if (r_waited == 0) begin
            held_rresp = s_axi_rresp;
            held_rdata = s_axi_rdata;
          end else if (s_axi_rresp !== held_rresp || s_axi_rdata !== held_rdata) begin
            fail("AXI: rdata or rresp changed while rready was low");
          end
          if (r_waited < request_r_stall) begin
            s_axi_rready = 0;
            r_waited++;
          end else begin
            s_axi_rready = 1;
            answer_rresp = s_axi_rresp;
            answer_rdata = s_axi_rdata;
            r_done = 1;
          end
        end else if (!r_done && r_waited > 0) begin
          fail("AXI: rvalid fell before rready");
        end

        cycle++;
        if (cycle > 4000) begin
          fail($sformatf("AXI: no response after 4000 cfg_clk cycles (write 0x%04h %0d, read 0x%04h %0d)",
                         request_write_addr, request_write, request_read_addr, request_read));
          axi_idle_channels();
          break;
        end
      end
      axi_complete = 1;
    end
  end

  task automatic axi_write(input logic [13:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    logic [31:0] unused_data;
    logic [1:0]  unused_resp;
    axi_transfer(1, addr, data, strb, 0, 0, 0, 0, 0, 0, 0, resp, unused_data, unused_resp);
  endtask

  task automatic axi_read(input logic [13:0] addr, output logic [31:0] data, output logic [1:0] resp);
    logic [1:0] unused_resp;
    axi_transfer(0, 0, 0, 0, 0, 0, 1, addr, 0, 0, 0, unused_resp, data, resp);
  endtask

  // REGISTER ACCESS
  task automatic reg_write(input logic [13:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
    if (resp !== OKAY)
      fail($sformatf("write 0x%04h = 0x%08h: response %0d, expected OKAY", addr, data, resp));
  endtask

  task automatic reg_read(input logic [13:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== OKAY)
      fail($sformatf("read 0x%04h: response %0d, expected OKAY", addr, resp));
  endtask

  task automatic write_expect(input logic [13:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              input logic [1:0] expected);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (resp !== expected)
      fail($sformatf("write 0x%04h = 0x%08h strobe %04b: response %0d, expected %0d",
                     addr, data, strb, resp, expected));
  endtask

  task automatic read_expect(input logic [13:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                             input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    if (resp !== expected_resp)
      fail($sformatf("read 0x%04h: response %0d, expected %0d", addr, resp, expected_resp));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("read 0x%04h: 0x%08h, expected 0x%08h (mask 0x%08h)", addr, data, expected, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(STATUS_ADDR, status);
  endtask

  task automatic wait_config_idle(input real timeout_us);
    logic [31:0] status;
    real deadline;
    deadline = $realtime + timeout_us * 1000.0;
    read_status(status);
    while (status[CONFIG_BUSY] && $realtime < deadline) begin
      #200.0;
      read_status(status);
    end
    if (status[CONFIG_BUSY])
      fail($sformatf("CONFIG_BUSY still set after %0.1f us", timeout_us));
  endtask

  task automatic wait_status(input int bit_index, input bit value, input real timeout_us, input string what);
    logic [31:0] status;
    real deadline;
    deadline = $realtime + timeout_us * 1000.0;
    read_status(status);
    while (status[bit_index] !== value && $realtime < deadline) begin
      #500.0;
      read_status(status);
    end
    if (status[bit_index] !== value)
      fail($sformatf("%s: STATUS bit %0d not %0d after %0.1f us (STATUS 0x%08h)",
                     what, bit_index, value, timeout_us, status));
  endtask

  // ADC STIMULUS
  // Channel 0 drives adc_test_data and channel 1 adc_ref_data. A tone is
  // given as a frequency word in units of f(smp_clk) / 2^32, the NCO's unit.
  int  adc_mode [2] = '{0, 0};
  int  adc_dc [2] = '{0, 0};
  real tone_amplitude [2] = '{0.0, 0.0};
  real tone_phase [2] = '{0.0, 0.0};
  real tone_step [2] = '{0.0, 0.0};
  real tone_drift [2] = '{0.0, 0.0};
  localparam real TWO_PI = 6.283185307179586;

  function automatic logic [13:0] adc_clamp(input int value);
    if (value > 8191)
      value = 8191;
    if (value < -8192)
      value = -8192;
    return value[13:0];
  endfunction

  function automatic int round_real(input real value);
    if (value >= 0.0)
      return $rtoi(value + 0.5);
    return -$rtoi(-value + 0.5);
  endfunction

  task automatic set_dc(input int test_value, input int ref_value);
    adc_mode[0] = 0;
    adc_mode[1] = 0;
    adc_dc[0] = test_value;
    adc_dc[1] = ref_value;
  endtask

  task automatic set_tone(input int channel, input real amplitude, input longint freq_word, input real phase);
    adc_mode[channel] = 1;
    tone_amplitude[channel] = amplitude;
    tone_step[channel] = real'(freq_word) / 4294967296.0;
    tone_phase[channel] = phase;
    tone_drift[channel] = 0.0;
  endtask

  always @(negedge smp_clk) begin : adc_drive
    int value [2];
    for (int channel = 0; channel < 2; channel++) begin
      if (adc_mode[channel] == 0) begin
        value[channel] = adc_dc[channel];
      end else begin
        value[channel] = round_real(tone_amplitude[channel] * $cos(TWO_PI * tone_phase[channel]));
        tone_phase[channel] = tone_phase[channel] + tone_step[channel];
        tone_phase[channel] = tone_phase[channel] - $floor(tone_phase[channel]);
        tone_step[channel] = tone_step[channel] + tone_drift[channel];
      end
    end
    adc_test_data = adc_clamp(value[0]);
    adc_ref_data  = adc_clamp(value[1]);
  end

  // STREAM SINK AND POINT LOG
  int   sink_ready_percent = 100;
  bit   sink_hold = 0;
  bit   core_reset_seen = 0;
  bit   have_real_beat = 0;
  logic [63:0] real_beat_data;
  logic [1:0]  real_beat_user;
  bit   beat_waiting = 0;
  logic [63:0] waiting_data;
  logic [1:0]  waiting_user;
  logic        waiting_last;
  bit   previous_valid = 0;
  bit   previous_ack = 0;
  int   standby_beats = 0;
  int   beats_total = 0;

  // measurement framing
  int   expected_point_count = 1;
  int   points_in_measurement = -1;
  bit   measurement_abort_allowed = 0;
  int   measurements_completed = 0;

  // point log, one entry per delivered point
  longint point_real [$];
  longint point_imag [$];
  int     point_user [$];
  bit     point_last [$];
  real    point_time [$];
  int     point_log2 [$];
  bit     point_pattern [$];
  longint point_sequence [$];
  int     point_epoch [$];
  int     point_sweeps [$];
  int     point_breaks [$];

  // settings that the checks read
  int   samples_log2 = 4;
  bit   pattern_expected = 0;
  bit   drops_within_forbidden = 0;
  int   front_end_epoch = 0;
  real  epoch_restart_time = 0.0;
  real  count_origin_time = 0.0;  // restart before the last one
  real  epoch_word_ns = 0.0;
  bit   epoch_first_pending = 0;
  int   sweep_count = 0;
  int   stream_breaks = 0;
  int   restarted_points = 0;
  int   pattern_failures = 0;

  // DROP_COUNT audits
  bit     audit_every_point = 0;
  int     audit_target = -1;
  int     audit_request = -1;
  int     audit_point [$];
  longint audit_value [$];
  real    audit_done [$];
  int     audit_sweeps [$];
  bit     audit_safe [$];
  int     audit_pairs_checked = 0;

  always @(negedge core_rst_n) core_reset_seen = 1;

  localparam real SEQUENCE_WORD_NS_MIN = 16.0 * 16.666;

  function automatic void restart_count();
    count_origin_time = epoch_restart_time;
    epoch_restart_time = $realtime;
  endfunction

  // Sum of test I and test Q over a point of consecutive sequence numbers,
  // solved for the first number. Returns -1 when no run of consecutive
  // numbers gives both sums.
  function automatic longint pattern_start(input longint real_part, input longint imag_part, input int log2);
    longint count, low_sum, high_sum, total, first, check_low, check_high, number;
    int shift;
    count = longint'(1) << log2;
    shift = 16 - log2;
    if (real_part < 0 || imag_part < 0)
      return -1;
    if ((real_part & ((longint'(1) << shift) - 1)) != 0 || (imag_part & ((longint'(1) << shift) - 1)) != 0)
      return -1;
    low_sum = real_part >>> shift;
    high_sum = imag_part >>> shift;
    total = low_sum + (high_sum << 15) - count * (count - 1) / 2;
    if (total < 0 || total % count != 0)
      return -1;
    first = total / count;
    check_low = 0;
    check_high = 0;
    for (longint index = 0; index < count; index++) begin
      number = (first + index) & 64'h3FFF_FFFF;
      check_low += number & 64'h7FFF;
      check_high += number >> 15;
    end
    if (check_low != low_sum || check_high != high_sum)
      return -1;
    return first;
  endfunction

  function automatic void check_pattern_point(input int index);
    longint first, jump;
    int previous;
    bit restarted;
    first = pattern_start(point_real[index], point_imag[index], point_log2[index]);
    point_sequence[index] = first;
    restarted = point_user[index][1];
    if (first < 0) begin
      pattern_failures++;
      fail($sformatf("point %0d: not %0d consecutive sequence numbers (real 0x%012h, imag 0x%012h, user %0d)",
                     index, 1 << point_log2[index], point_real[index] & 64'hFFFF_FFFF_FFFF,
                     point_imag[index] & 64'hFFFF_FFFF_FFFF, point_user[index]));
      return;
    end

    // first point after a front-end clear counts from zero
    if (epoch_first_pending && point_epoch[index] == front_end_epoch && epoch_word_ns > 0.0) begin
      epoch_first_pending = 0;
      if (real'(first) > (point_time[index] - epoch_restart_time) / epoch_word_ns + 2.0)
        fail($sformatf("point %0d: sequence starts at %0d, more words than the front end made since its clear",
                       index, first));
    end

    // The front end makes at most one word per 16 smp_clk periods at 60 MHz.
    // The bound counts from the restart before the last one, because a point
    // of the old count can still be delivered after a clear.
    if (real'(first) > (point_time[index] - count_origin_time) / SEQUENCE_WORD_NS_MIN + 2.0)
      fail($sformatf("point %0d: sequence starts at %0d, more than the %0.0f words the front end can make in %0.1f us",
                     index, first, (point_time[index] - count_origin_time) / SEQUENCE_WORD_NS_MIN,
                     (point_time[index] - count_origin_time) / 1000.0));

    // A clear restarts the count, so only points of one epoch are compared.
    previous = index - 1;
    if (previous < 0 || !point_pattern[previous] || point_sequence[previous] < 0)
      return;
    if (point_epoch[index] != point_epoch[previous])
      return;
    jump = first - (point_sequence[previous] + (longint'(1) << point_log2[previous]));
    if (jump < 0) begin
      fail($sformatf("point %0d: sequence goes back %0d words with no front-end clear (words repeated at the crossing)",
                     index, -jump));
    end else if (jump != 0 && !restarted && drops_within_forbidden && !point_last[previous] && !point_user[index][0]) begin
      fail($sformatf("point %0d: %0d words missing between points of one measurement with the result FIFO not full",
                     index, jump));
    end
  endfunction

  function automatic void log_point(input longint real_part, input longint imag_part, input logic [1:0] user,
                                    input logic last);
    int index;
    index = point_real.size();
    point_real.push_back(real_part);
    point_imag.push_back(imag_part);
    point_user.push_back(int'(user));
    point_last.push_back(last);
    point_time.push_back($realtime);
    point_log2.push_back(samples_log2);
    point_pattern.push_back(pattern_expected);
    point_sequence.push_back(-1);
    point_epoch.push_back(front_end_epoch);
    point_sweeps.push_back(sweep_count);
    point_breaks.push_back(stream_breaks);
    if (user[1])
      restarted_points++;
    if (verbose)
      note($sformatf("point %0d: %0d + j%0d, tuser %0d, tlast %0d", index, real_part, imag_part, user, last));

    // measurement framing
    if (user[0]) begin
      if (points_in_measurement >= 0 && !measurement_abort_allowed)
        fail($sformatf("point %0d: first-point flag after %0d points of a measurement without tlast",
                       index, points_in_measurement));
      points_in_measurement = 0;
      measurement_abort_allowed = 0;
    end else if (points_in_measurement < 0) begin
      fail($sformatf("point %0d: no first-point flag on the first point after tlast", index));
      points_in_measurement = 0;
    end
    points_in_measurement++;
    if (last) begin
      if (points_in_measurement != expected_point_count)
        fail($sformatf("point %0d: tlast after %0d points, POINT_COUNT is %0d",
                       index, points_in_measurement, expected_point_count));
      points_in_measurement = -1;
      measurements_completed++;
    end else if (points_in_measurement >= expected_point_count) begin
      fail($sformatf("point %0d: no tlast on point %0d of %0d", index, points_in_measurement,
                     expected_point_count));
    end

    if (pattern_expected)
      check_pattern_point(index);

    if ((audit_every_point && !last) || index == audit_target)
      audit_request = index;
  endfunction

  function automatic void take_beat(input logic [63:0] data, input logic [1:0] user, input logic last);
    beats_total++;
    if (data[63:48] !== {16{data[47]}})
      fail($sformatf("beat 0x%016h is not sign-extended from 48 bits", data));
    if (!have_real_beat) begin
      if (last)
        fail("tlast on the real-part beat of a point");
      have_real_beat = 1;
      real_beat_data = data;
      real_beat_user = user;
    end else begin
      have_real_beat = 0;
      if (user !== real_beat_user)
        fail($sformatf("tuser %0d on the imaginary beat, %0d on the real beat", user, real_beat_user));
      log_point(longint'($signed(real_beat_data[47:0])), longint'($signed(data[47:0])), user, last);
    end
  endfunction

  always @(negedge core_clk) begin : stream_sink
    bit ready;
    bit reset_now;
    reset_now = !core_rst_n || core_reset_seen;

    if (!core_rst_n && m_axis_tvalid)
      fail("m_axis_tvalid high during core_rst_n");

    // a presented beat stays, unchanged, until it is taken
    if (beat_waiting && !reset_now) begin
      if (!m_axis_tvalid)
        fail("m_axis_tvalid fell before the beat was taken");
      else if (m_axis_tdata !== waiting_data || m_axis_tuser !== waiting_user || m_axis_tlast !== waiting_last)
        fail("stream beat changed before it was taken");
    end

    // nothing new is presented while the root gate is closed
    if (ctl_standby_ack && previous_ack && m_axis_tvalid && !previous_valid && !reset_now)
      fail("stream beat presented while the root gate is closed");

    if (reset_now) begin
      have_real_beat = 0;
      beat_waiting = 0;
      if (core_rst_n)
        core_reset_seen = 0;
    end

    ready = !sink_hold && ($urandom_range(99, 0) < sink_ready_percent);
    m_axis_tready = ready;
    if (m_axis_tvalid && ready && core_rst_n) begin
      if (ctl_standby_ack)
        standby_beats++;
      take_beat(m_axis_tdata, m_axis_tuser, m_axis_tlast);
    end
    beat_waiting = m_axis_tvalid && !ready && core_rst_n;
    waiting_data = m_axis_tdata;
    waiting_user = m_axis_tuser;
    waiting_last = m_axis_tlast;
    previous_valid = m_axis_tvalid;
    previous_ack = ctl_standby_ack;
  end

  initial begin : drop_audit
    logic [31:0] value;
    logic [1:0]  resp;
    int index;
    forever begin
      @(negedge cfg_clk);
      if (audit_request >= 0 && cfg_rst_n) begin
        index = audit_request;
        audit_request = -1;
        axi_read(DROP_COUNT_ADDR, value, resp);
        if (resp === OKAY) begin
          audit_point.push_back(index);
          audit_value.push_back(longint'(value));
          audit_done.push_back($realtime);
          audit_sweeps.push_back(sweep_count);
          audit_safe.push_back(0);
        end
      end
    end
  end

  // Pairs of DROP_COUNT reads taken while a point of a running measurement
  // was open. Between two such reads the counter must grow by exactly the
  // words missing from the sequence.
  function automatic void check_audits();
    int first_point, last_point;
    longint missing;
    bit usable;
    for (int pair = 1; pair < audit_point.size(); pair++) begin
      first_point = audit_point[pair - 1];
      last_point = audit_point[pair];
      usable = audit_sweeps[pair - 1] == audit_sweeps[pair] && last_point > first_point;
      for (int audit = pair - 1; audit <= pair; audit++) begin
        if (!audit_safe[audit]) begin
          if (audit_point[audit] + 1 >= point_time.size())
            usable = 0;
          else if (audit_done[audit] > point_time[audit_point[audit] + 1] - 40.0 * core_period)
            usable = 0;
        end
      end
      missing = 0;
      for (int index = first_point; usable && index <= last_point; index++) begin
        if (!point_pattern[index] || point_sequence[index] < 0)
          usable = 0;
        else if (index > first_point) begin
          if (point_user[index][1] || point_epoch[index] != point_epoch[first_point]
              || point_breaks[index] != point_breaks[first_point])
            usable = 0;
          else
            missing += point_sequence[index] - point_sequence[index - 1] - (longint'(1) << point_log2[index - 1]);
        end
      end
      if (!usable)
        continue;
      audit_pairs_checked++;
      if (audit_value[pair] - audit_value[pair - 1] != missing)
        fail($sformatf("points %0d to %0d: %0d words missing from the sequence, DROP_COUNT grew by %0d",
                       first_point, last_point, missing, audit_value[pair] - audit_value[pair - 1]));
    end
  endfunction

  task automatic wait_points(input int count, input real timeout_us, input string what);
    real deadline;
    deadline = $realtime + timeout_us * 1000.0;
    while (point_real.size() < count && $realtime < deadline)
      #200.0;
    if (point_real.size() < count)
      fail($sformatf("%s: %0d points after %0.1f us, expected %0d", what, point_real.size(), timeout_us, count));
  endtask

  task automatic wait_measurements(input int count, input real timeout_us, input string what);
    real deadline;
    deadline = $realtime + timeout_us * 1000.0;
    while (measurements_completed < count && $realtime < deadline)
      #200.0;
    if (measurements_completed < count)
      fail($sformatf("%s: %0d measurements complete after %0.1f us, expected %0d",
                     what, measurements_completed, timeout_us, count));
  endtask

  // Decimation ratio seen at the stream port: the time between two points of
  // one run of sequence numbers over the number of words between them.
  task automatic check_ratio(input int from_point, input int expected_ratio, input string what);
    int first, last;
    real ratio;
    first = -1;
    last = -1;
    for (int index = from_point; index < point_real.size(); index++) begin
      if (!point_pattern[index] || point_sequence[index] < 0)
        continue;
      if (point_user[index][1] || first < 0) begin
        first = index;
        continue;
      end
      if (point_epoch[index] != point_epoch[first])
        break;
      last = index;
    end
    if (first < 0 || last < 0) begin
      fail($sformatf("%s: no two points of one sequence after point %0d to measure the decimation ratio",
                     what, from_point));
      return;
    end
    ratio = (point_time[last] - point_time[first])
            / (real'(point_sequence[last] - point_sequence[first]) * smp_period);
    if (ratio < expected_ratio - 0.2 || ratio > expected_ratio + 0.2)
      fail($sformatf("%s: decimation ratio %0.2f from points %0d to %0d, expected %0d",
                     what, ratio, first, last, expected_ratio));
  endtask

  task automatic clear_point_log();
    point_real.delete();
    point_imag.delete();
    point_user.delete();
    point_last.delete();
    point_time.delete();
    point_log2.delete();
    point_pattern.delete();
    point_sequence.delete();
    point_epoch.delete();
    point_sweeps.delete();
    point_breaks.delete();
  endtask

  // CLOCK CONTROL
  int core_stop_max = 0;
  int smp_restart_max = 0;
  int fft_cycles_max = 0;

  task automatic standby_enter();
    int edges;
    @(posedge core_clk);
    #(core_period / 4.0);
    ctl_standby_req = 1;
    stream_breaks++;
    edges = 0;
    do begin
      @(posedge core_clk);
      edges++;
      @(negedge core_clk);
    end while (!ctl_standby_ack && edges < 16);
    if (!ctl_standby_ack) begin
      fail("ctl_standby_ack did not rise within 16 core_clk edges of the request");
      return;
    end
    if (edges > core_stop_max)
      core_stop_max = edges;
    if (edges > CORE_STOP_LIMIT)
      fail($sformatf("core_stop_cycles %0d, limit %0d", edges, CORE_STOP_LIMIT));
    if (edges != STANDBY_EDGE)
      fail($sformatf("ctl_standby_ack rose on edge %0d that saw the request, expected edge %0d",
                     edges, STANDBY_EDGE));
  endtask

  task automatic standby_leave();
    int edges;
    @(posedge core_clk);
    #(core_period / 4.0);
    ctl_standby_req = 0;
    edges = 0;
    do begin
      @(posedge core_clk);
      edges++;
      @(negedge core_clk);
    end while (ctl_standby_ack && edges < 16);
    if (ctl_standby_ack)
      fail("ctl_standby_ack did not fall within 16 core_clk edges of the release");
    else if (edges != STANDBY_EDGE)
      fail($sformatf("ctl_standby_ack fell on edge %0d that saw the request low, expected edge %0d",
                     edges, STANDBY_EDGE));
  endtask

  // SET-UP
  logic [31:0] nco_words [TABLE_WORDS];
  logic [31:0] twiddle_words [TABLE_WORDS];
  logic [63:0] case_words [CASE_WORDS * CASE_LIMIT];

  task automatic reset_all();
    ctl_smp_valid = 1;
    ctl_standby_req = 0;
    axi_idle_channels();
    core_rst_n = 0;
    cfg_rst_n = 0;
    smp_rst_n = 0;
    repeat (8)
      @(posedge cfg_clk);
    #3.0;
    smp_rst_n = 1;
    #5.0;
    cfg_rst_n = 1;
    #4.0;
    core_rst_n = 1;
    for (int wait_cycles = 0; wait_cycles < 200 && !ctl_smp_ready; wait_cycles++)
      @(posedge smp_clk);
    if (!ctl_smp_ready)
      fail("ctl_smp_ready low 200 smp_clk cycles after reset");
    epoch_restart_time = $realtime;
    count_origin_time = $realtime;
  endtask

  task automatic read_tables();
    for (int index = 0; index < TABLE_WORDS; index++) begin
      nco_words[index] = HEX_FILL;
      twiddle_words[index] = HEX_FILL;
    end
    $readmemh("tests/cases/nco_table.hex", nco_words);
    $readmemh("tests/cases/twiddle.hex", twiddle_words);
    for (int index = 0; index < TABLE_WORDS; index++)
      if (nco_words[index] === HEX_FILL || twiddle_words[index] === HEX_FILL) begin
        fail($sformatf("table files in tests/cases end before entry %0d", index));
        break;
      end
  endtask

  task automatic load_tables();
    read_tables();
    for (int index = 0; index < TABLE_WORDS; index++)
      reg_write(NCO_TABLE_BASE + 14'(index * 4), nco_words[index]);
    for (int index = 0; index < TABLE_WORDS; index++)
      reg_write(TWIDDLE_BASE + 14'(index * 4), twiddle_words[index]);
  endtask

  task automatic start_run(input bit with_tables);
    reset_all();
    wait_config_idle(20.0);
    if (with_tables)
      load_tables();
  endtask

  task automatic set_samples(input int log2);
    reg_write(SAMPLES_LOG2_ADDR, log2);
    samples_log2 = log2;
  endtask

  task automatic start_measurement(input int count);
    reg_write(POINT_COUNT_ADDR, count);
    expected_point_count = count;
    reg_write(COMMAND_ADDR, 2);
  endtask

  task automatic read_fft_cycles();
    logic [31:0] cycles;
    reg_read(FFT_CYCLES_ADDR, cycles);
    if (cycles < FFT_BUTTERFLIES || cycles > FFT_CYCLES_LIMIT)
      fail($sformatf("FFT_CYCLES %0d, expected %0d to %0d", cycles, FFT_BUTTERFLIES, FFT_CYCLES_LIMIT));
    if (int'(cycles) > fft_cycles_max)
      fft_cycles_max = cycles;
  endtask

  // A sweep is seen to start by SWEEP_BUSY or an acknowledged request, and
  // to end when both are clear.
  task automatic wait_sweep(input real timeout_us);
    logic [31:0] status, command;
    real deadline;
    deadline = $realtime + timeout_us * 1000.0;
    do begin
      #1000.0;
      read_status(status);
      reg_read(COMMAND_ADDR, command);
    end while ((status[SWEEP_BUSY] || command[0]) && $realtime < deadline);
    if (status[SWEEP_BUSY] || command[0])
      fail($sformatf("sweep not finished after %0.0f us (STATUS 0x%08h)", timeout_us, status));
    else if (!status[SWEEP_DONE])
      fail($sformatf("sweep finished without SWEEP_DONE (STATUS 0x%08h)", status));
    read_fft_cycles();
  endtask

  task automatic run_sweep(input real timeout_us);
    sweep_count++;
    reg_write(COMMAND_ADDR, 1);
    wait_sweep(timeout_us);
  endtask

  task automatic wait_measure_idle(input real timeout_us, input string what);
    logic [31:0] status, command;
    real deadline;
    deadline = $realtime + timeout_us * 1000.0;
    do begin
      #1000.0;
      read_status(status);
      reg_read(COMMAND_ADDR, command);
    end while ((status[MEASURE_BUSY] || command[1]) && $realtime < deadline);
    if (status[MEASURE_BUSY] || command[1])
      fail($sformatf("%s: measurement still busy after %0.0f us (STATUS 0x%08h)", what, timeout_us, status));
  endtask

  task automatic read_counter(input logic [13:0] addr, output longint value);
    logic [31:0] data;
    reg_read(addr, data);
    value = longint'(data);
  endtask

  task automatic configure_tracking(input int ratio, input logic [31:0] control);
    reg_write(DECIMATION_ADDR, ratio);
    reg_write(BIN_STEP_ADDR, round_real(8388608.0 / ratio));
    reg_write(NCO_FREQ_ADDR, TRACK_NCO_FREQ);
    reg_write(LOOP_KP_ADDR, TRACK_KP);
    reg_write(LOOP_KI_ADDR, TRACK_KI);
    reg_write(CONTROL_ADDR, control);
    wait_config_idle(20.0);
  endtask

  // Tone on both channels TRACK_BIN bins from TRACK_NCO_FREQ at ratio R,
  // which is 2^32 * TRACK_BIN / (512 R) in frequency word units.
  task automatic set_tracking_tone(input int ratio);
    longint word;
    word = longint'(TRACK_NCO_FREQ) + longint'(TRACK_BIN) * longint'(8388608) / longint'(ratio);
    set_tone(1, TRACK_AMPLITUDE, word, 0.37);
    set_tone(0, 0.75 * TRACK_AMPLITUDE, word, 0.81);
  endtask

  task automatic wait_locked(input real timeout_us, input string what);
    wait_status(LOCKED, 1, timeout_us, what);
  endtask

  // Spectrum window against the result registers: peak, band power,
  // noise per bin and corrected power follow from the 512 bins.
  logic [31:0] window_power [SPECTRUM_BINS];

  task automatic check_spectrum_window(input int half_width, input logic [31:0] recip);
    logic [31:0] peak_bin, peak_power, band_lo, band_hi, noise, signal_lo, signal_hi;
    longint total, band, expected_noise, expected_signal, signal;
    int best;
    for (int index = 0; index < SPECTRUM_BINS; index++)
      reg_read(SPECTRUM_BASE + 14'(index * 4), window_power[index]);
    reg_read(PEAK_BIN_ADDR, peak_bin);
    reg_read(PEAK_POWER_ADDR, peak_power);
    reg_read(BAND_POWER_LO_ADDR, band_lo);
    reg_read(BAND_POWER_HI_ADDR, band_hi);
    reg_read(NOISE_POWER_ADDR, noise);
    reg_read(SIGNAL_POWER_LO_ADDR, signal_lo);
    reg_read(SIGNAL_POWER_HI_ADDR, signal_hi);
    best = 0;
    total = 0;
    for (int index = 0; index < SPECTRUM_BINS; index++) begin
      total += longint'(window_power[index]);
      if (window_power[index] > window_power[best])
        best = index;
    end
    if (peak_bin !== 32'(best))
      fail($sformatf("PEAK_BIN %0d, largest bin of the spectrum window is %0d", peak_bin, best));
    if (peak_power !== window_power[best])
      fail($sformatf("PEAK_POWER %0d, spectrum window bin %0d holds %0d", peak_power, best, window_power[best]));
    band = 0;
    for (int offset = -half_width; offset <= half_width; offset++)
      band += longint'(window_power[(best + offset + SPECTRUM_BINS) % SPECTRUM_BINS]);
    if (band_hi[31:16] !== 0 || {band_hi[15:0], band_lo} !== band[47:0])
      fail($sformatf("BAND_POWER 0x%04h%08h, sum of bins %0d +/- %0d is 0x%012h",
                     band_hi, band_lo, best, half_width, band));
    expected_noise = ((total - band) * longint'(recip)) >>> 24;
    if (noise !== expected_noise[31:0])
      fail($sformatf("NOISE_POWER %0d, expected %0d from the window", noise, expected_noise[31:0]));
    expected_signal = band - (2 * half_width + 1) * longint'(noise);
    signal = longint'({{16{signal_hi[15]}}, signal_hi[15:0], signal_lo});
    if (signal_hi[31:16] !== {16{signal_hi[15]}} || signal[47:0] !== expected_signal[47:0])
      fail($sformatf("SIGNAL_POWER 0x%08h%08h, expected %0d", signal_hi, signal_lo, expected_signal));
  endtask

  // With TEST_PATTERN = 1 and CHANNEL = 1 the FFT takes a ramp of sequence
  // numbers, restarted at any gap. For k > 0 the DFT of a ramp divided by 512
  // has the magnitude 1 / (2 sin(pi k / 512)) whatever its first number, and
  // the rounding of nine stages moves it by a few LSB at most. Test Q holds
  // bits 29-15 of the number, 0 for the first 32,768 words after a front-end
  // clear, and X[0] only meets twiddle entry 0 (32767 + j0), whose rounding
  // keeps a zero imaginary part zero, so bin 0 must hold a perfect square.
  localparam real RAMP_TOLERANCE = 2.0;

  task automatic check_ramp_spectrum(input string what);
    logic [31:0] bin_power;
    real expected, measured, worst;
    int worst_bin;
    longint root;
    read_expect(PEAK_BIN_ADDR, 0, '1, OKAY);
    reg_read(SPECTRUM_BASE, bin_power);
    root = longint'($sqrt(real'(bin_power)));
    while (root * root > longint'(bin_power))
      root--;
    while ((root + 1) * (root + 1) <= longint'(bin_power))
      root++;
    if (root * root != longint'(bin_power))
      fail($sformatf("%s: bin 0 of the ramp spectrum holds %0d, not a square (%0d^2 + %0d), so X[0] has an imaginary part",
                     what, bin_power, root, longint'(bin_power) - root * root));
    worst = 0.0;
    worst_bin = 0;
    for (int index = 1; index < SPECTRUM_BINS; index++) begin
      reg_read(SPECTRUM_BASE + 14'(index * 4), bin_power);
      expected = 1.0 / (2.0 * $sin(3.141592653589793 * index / SPECTRUM_BINS));
      measured = $sqrt(real'(bin_power));
      if (measured - expected > worst || expected - measured > worst) begin
        worst = measured > expected ? measured - expected : expected - measured;
        worst_bin = index;
      end
    end
    if (verbose)
      note($sformatf("%s: ramp spectrum off by at most %0.2f LSB (bin %0d)", what, worst, worst_bin));
    if (worst > RAMP_TOLERANCE)
      fail($sformatf("%s: bin %0d of the ramp spectrum is %0.2f LSB from 1 / (2 sin(pi k / 512))",
                     what, worst_bin, worst));
  endtask

  // Register reset values. STATUS may show SMP_READY and CONFIG_BUSY while
  // the configuration handshake resends after reset.
  task automatic check_reset_values(input bit with_counters);
    if (with_counters) begin
      read_expect(DROP_COUNT_ADDR, 0, '1, OKAY);
      read_expect(GAP_COUNT_ADDR, 0, '1, OKAY);
    end
    read_expect(ID_ADDR, ID_VALUE, '1, OKAY);
    read_expect(CONTROL_ADDR, 0, '1, OKAY);
    read_expect(COMMAND_ADDR, 0, '1, OKAY);
    read_expect(STATUS_ADDR, 0, ~32'h58, OKAY);
    read_expect(DECIMATION_ADDR, 16, '1, OKAY);
    read_expect(CIC_SHIFT_ADDR, 12, '1, OKAY);
    read_expect(GAIN_TRIM_ADDR, 32'h4000, '1, OKAY);
    read_expect(NCO_FREQ_ADDR, 0, '1, OKAY);
    read_expect(BIN_STEP_ADDR, 32'h0008_0000, '1, OKAY);
    read_expect(LOOP_KP_ADDR, 0, '1, OKAY);
    read_expect(LOOP_KI_ADDR, 0, '1, OKAY);
    read_expect(SAMPLES_LOG2_ADDR, 4, '1, OKAY);
    read_expect(POINT_COUNT_ADDR, 1, '1, OKAY);
    read_expect(SWEEP_CONFIG_ADDR, 2, '1, OKAY);
    read_expect(NOISE_RECIP_ADDR, 32'h8143, '1, OKAY);
    read_expect(PEAK_BIN_ADDR, 0, '1, OKAY);
    read_expect(PEAK_POWER_ADDR, 0, '1, OKAY);
    read_expect(BAND_POWER_LO_ADDR, 0, '1, OKAY);
    read_expect(BAND_POWER_HI_ADDR, 0, '1, OKAY);
    read_expect(NOISE_POWER_ADDR, 0, '1, OKAY);
    read_expect(SIGNAL_POWER_LO_ADDR, 0, '1, OKAY);
    read_expect(SIGNAL_POWER_HI_ADDR, 0, '1, OKAY);
    read_expect(SEED_ADDR, 0, '1, OKAY);
    read_expect(FFT_CYCLES_ADDR, 0, '1, OKAY);
  endtask

  // BAND CHANGE STEPS
  // A stop counts from the last rising edge of smp_clk to the first one after
  // it, which comes half a period after the clock is enabled again.
  real band_fall_time = 0.0;
  real smp_stop_time = 0.0;

  // The clear must come after the smp_clk synchronizer has stopped writes
  // and configuration updates, which takes at most three rising edges. Where
  // smp_clk still runs when ctl_smp_ready falls, more than three rising edges
  // must lie between the fall of ctl_smp_valid and the clear.
  int smp_edges_after_fall = 0;
  int smp_edges_at_clear = 0;
  bit clock_running_at_clear = 0;
  bit watching_clear = 0;

  always @(posedge smp_clk) smp_edges_after_fall++;

  always @(negedge ctl_smp_ready)
    if (watching_clear) begin
      watching_clear = 0;
      smp_edges_at_clear = smp_edges_after_fall;
      clock_running_at_clear = smp_enable;
    end

  task automatic band_stop(input int edges_before_stop);
    int core_edges;
    @(posedge smp_clk);
    #(smp_period / 4.0);
    ctl_smp_valid = 0;
    band_fall_time = $realtime;
    smp_edges_after_fall = 0;
    clock_running_at_clear = 0;
    watching_clear = 1;
    stream_breaks++;
    front_end_epoch++;
    epoch_first_pending = 1;
    fork
      begin
        core_edges = 0;
        while (ctl_smp_ready && core_edges < 200) begin
          @(posedge core_clk);
          core_edges++;
          #1.0;
        end
        if (ctl_smp_ready)
          fail("ctl_smp_ready still high 200 core_clk cycles after ctl_smp_valid fell");
        else if (core_edges < BAND_CLEAR_CYCLES || core_edges > BAND_CLEAR_CYCLES + 6)
          fail($sformatf("ctl_smp_ready fell %0d core_clk cycles after ctl_smp_valid, expected %0d to %0d",
                         core_edges, BAND_CLEAR_CYCLES, BAND_CLEAR_CYCLES + 6));
      end
      begin
        repeat (edges_before_stop)
          @(posedge smp_clk);
        smp_enable = 0;
        smp_stop_time = $realtime;
      end
    join
    watching_clear = 0;
    if (clock_running_at_clear && smp_edges_at_clear <= 3)
      fail($sformatf("band-change clear after %0d rising edges of smp_clk (period %0.1f ns), before writes had stopped",
                     smp_edges_at_clear, smp_period));
    if (verbose && clock_running_at_clear)
      note($sformatf("band-change clear %0d rising edges of smp_clk after the fall", smp_edges_at_clear));
  endtask

  task automatic band_restart(input real restart_period);
    int smp_edges;
    if (restart_period > 0.0)
      smp_period = restart_period;
    smp_enable = 1;
    repeat (4)
      @(posedge smp_clk);
    #(smp_period / 4.0);
    ctl_smp_valid = 1;
    smp_edges = 0;
    do begin
      @(posedge smp_clk);
      smp_edges++;
      @(negedge smp_clk);
    end while (!ctl_smp_ready && smp_edges < 64);
    restart_count();
    epoch_word_ns = 0.0;
    if (!ctl_smp_ready) begin
      fail("ctl_smp_ready did not rise within 64 smp_clk edges of ctl_smp_valid");
      return;
    end
    if (smp_edges > smp_restart_max)
      smp_restart_max = smp_edges;
    if (smp_edges > SMP_RESTART_LIMIT)
      fail($sformatf("smp_restart_cycles %0d, limit %0d", smp_edges, SMP_RESTART_LIMIT));
  endtask

  // ctl_smp_valid low for fewer than 64 core cycles, with smp_clk running:
  // writes stop and resume without a clear.
  task automatic valid_drop(input int low_cycles, output real window);
    real fall_time;
    @(posedge smp_clk);
    #(smp_period / 4.0);
    stream_breaks++;
    ctl_smp_valid = 0;
    fall_time = $realtime;
    repeat (low_cycles)
      @(posedge core_clk);
    #(core_period / 4.0);
    ctl_smp_valid = 1;
    window = $realtime - fall_time;
  endtask

  task automatic band_change(input real stop_us, input int edges_before_stop, input real restart_period,
                             input int ratio);
    real resume_at;
    band_stop(edges_before_stop);
    resume_at = smp_stop_time + stop_us * 1000.0 - (restart_period > 0.0 ? restart_period : smp_period) / 2.0;
    if (resume_at > $realtime)
      #(resume_at - $realtime);
    band_restart(restart_period);
    epoch_word_ns = ratio * smp_period;
  endtask

  // TESTS

  task automatic test_cic();
    string selection;
    int records, selected, base, last_base, ratio, log2, done;
    logic [31:0] value, peak, low, high;
    longint expected;
    watchdog_us = 12000.0;
    if (!$value$plusargs("ratio=%s", selection))
      selection = "16";
    for (int index = 0; index < CASE_WORDS * CASE_LIMIT; index++)
      case_words[index] = {HEX_FILL, HEX_FILL};
    $readmemh("tests/cases/dc_cases.hex", case_words);
    records = 0;
    while (records < CASE_LIMIT && case_words[records * CASE_WORDS] !== {HEX_FILL, HEX_FILL})
      records++;
    if (records == 0)
      fail("tests/cases/dc_cases.hex holds no case");
    for (int record = 0; record < records; record++)
      if (case_words[record * CASE_WORDS + CASE_WORDS - 1] !== 64'd0)
        fail($sformatf("dc_cases.hex case %0d: last word not zero, file layout differs", record));

    start_run(1);
    selected = 0;
    done = 0;
    for (int record = 0; record < records; record++) begin
      base = record * CASE_WORDS;
      ratio = int'(case_words[base]);
      if (selection == "odd" ? ratio % 2 == 0 : ratio != selection.atoi())
        continue;
      selected++;
      last_base = base;
      log2 = int'(case_words[base + 5]);
      note($sformatf("DC case %0d: R %0d, CIC_SHIFT %0d, GAIN_TRIM 0x%04h, test %0d, ref %0d, SAMPLES_LOG2 %0d",
                     record, ratio, case_words[base + 1], case_words[base + 2][15:0],
                     $signed(case_words[base + 3]), $signed(case_words[base + 4]), log2));

      reg_write(CONTROL_ADDR, 0);
      wait_config_idle(50.0);
      set_dc(int'($signed(case_words[base + 3])), int'($signed(case_words[base + 4])));
      reg_write(DECIMATION_ADDR, ratio);
      reg_write(CIC_SHIFT_ADDR, case_words[base + 1][31:0]);
      reg_write(GAIN_TRIM_ADDR, case_words[base + 2][31:0]);
      reg_write(NCO_FREQ_ADDR, 0);
      reg_write(BIN_STEP_ADDR, case_words[base + 18][31:0]);
      reg_write(SWEEP_CONFIG_ADDR, 2);
      reg_write(NOISE_RECIP_ADDR, 32'h8143);
      set_samples(log2);
      reg_write(CONTROL_ADDR, NCO_RUN);
      wait_config_idle(50.0);
      #(8.0 * ratio * smp_period);

      // settled point
      start_measurement(1);
      done++;
      wait_measurements(done, ((2.0 ** log2) + 8.0) * ratio * smp_period / 1000.0 + 50.0, "DC point");
      if (point_real.size() > 0) begin
        if (point_real[point_real.size() - 1] != longint'(case_words[base + 10])
            || point_imag[point_imag.size() - 1] != longint'(case_words[base + 11]))
          fail($sformatf("DC case %0d: point %0d + j%0d, expected %0d + j%0d", record,
                         point_real[point_real.size() - 1], point_imag[point_imag.size() - 1],
                         longint'(case_words[base + 10]), longint'(case_words[base + 11])));
      end

      // sweep of the reference channel
      run_sweep(520.0 * ratio * smp_period / 1000.0 + 100.0);
      reg_read(PEAK_BIN_ADDR, peak);
      if (peak !== case_words[base + 12][31:0])
        fail($sformatf("DC case %0d: PEAK_BIN %0d, expected %0d", record, peak, case_words[base + 12]));
      read_expect(PEAK_POWER_ADDR, case_words[base + 13][31:0], '1, OKAY);
      reg_read(BAND_POWER_LO_ADDR, low);
      reg_read(BAND_POWER_HI_ADDR, high);
      if ({high, low} !== {16'd0, case_words[base + 14][47:0]})
        fail($sformatf("DC case %0d: BAND_POWER 0x%08h%08h, expected 0x%012h", record, high, low,
                       case_words[base + 14][47:0]));
      read_expect(NOISE_POWER_ADDR, case_words[base + 15][31:0], '1, OKAY);
      reg_read(SIGNAL_POWER_LO_ADDR, low);
      reg_read(SIGNAL_POWER_HI_ADDR, high);
      if ({high, low} !== case_words[base + 16])
        fail($sformatf("DC case %0d: SIGNAL_POWER 0x%08h%08h, expected 0x%016h", record, high, low,
                       case_words[base + 16]));
      read_expect(SEED_ADDR, case_words[base + 17][31:0], '1, OKAY);
      read_expect(SPECTRUM_BASE + 14'(case_words[base + 12][8:0] * 4), case_words[base + 13][31:0], '1, OKAY);

      // the settled words themselves, through the point they make
      expected = (longint'($signed(case_words[base + 6])) * longint'($signed(case_words[base + 8]))
                  + longint'($signed(case_words[base + 7])) * longint'($signed(case_words[base + 9]))) <<< 16;
      if (expected != longint'(case_words[base + 10]))
        fail($sformatf("dc_cases.hex case %0d: settled words and point result disagree", record));
    end
    if (selected == 0)
      fail($sformatf("no DC case in tests/cases/dc_cases.hex for ratio %s", selection));
    else
      check_settling(int'(case_words[last_base]), longint'(case_words[last_base + 10]),
                     longint'(case_words[last_base + 11]));
    check_small_shift(selection == "odd");
    if (selection == "16") begin
      check_trim_handshake();
      check_zero_test_sweep(16);
    end
  endtask

  // A test sample of 0 mixes to 0 whatever the NCO, and a zero comb output
  // trims to (0 + 2^13) >>> 14 = 0, so once every captured output's window
  // holds zero samples the test buffer is all zero. A butterfly of zeros
  // gives (0 + 0 + 2^15) >>> 16 = 0, so every bin is 0, the peak is bin 0 by
  // the tie rule and SEED is NCO_FREQ.
  task automatic check_zero_test_sweep(input int ratio);
    logic [31:0] nco_freq;
    wait_measure_idle(50.0, "before the zero test sweep");
    set_dc(0, -700);
    reg_read(NCO_FREQ_ADDR, nco_freq);
    reg_write(SWEEP_CONFIG_ADDR, 32'h102);
    reg_write(NOISE_RECIP_ADDR, 32'h8143);
    #(4.0 * ratio * smp_period);
    run_sweep(520.0 * ratio * smp_period / 1000.0 + 100.0);
    read_expect(PEAK_BIN_ADDR, 0, '1, OKAY);
    read_expect(PEAK_POWER_ADDR, 0, '1, OKAY);
    read_expect(BAND_POWER_LO_ADDR, 0, '1, OKAY);
    read_expect(BAND_POWER_HI_ADDR, 0, '1, OKAY);
    read_expect(NOISE_POWER_ADDR, 0, '1, OKAY);
    read_expect(SIGNAL_POWER_LO_ADDR, 0, '1, OKAY);
    read_expect(SIGNAL_POWER_HI_ADDR, 0, '1, OKAY);
    read_expect(SEED_ADDR, nco_freq, '1, OKAY);
    read_expect(SPECTRUM_BASE, 0, '1, OKAY);
    reg_write(SWEEP_CONFIG_ADDR, 2);
  endtask

  // One settled CIC output for a constant input with the NCO at phase 0,
  // where the table gives cos = 32767 and -sin = -101. The DC gain of the
  // filter is R^3.
  function automatic longint dc_output(input int ratio, input int shift, input int trim, input int sample,
                                       input int local_oscillator);
    longint mixed, comb, shifted, product;
    mixed = (longint'(sample) * local_oscillator) >>> 12;
    comb = mixed * ratio * ratio * ratio;
    shifted = comb >>> shift;
    if (shifted > 131071)
      shifted = 131071;
    if (shifted < -131072)
      shifted = -131072;
    product = (shifted * trim + 8192) >>> 14;
    if (product > 32767)
      product = 32767;
    if (product < -32767)
      product = -32767;
    return product;
  endfunction

  // A DC case with CIC_SHIFT below 10, where the low bits of the comb output
  // reach the trim. The arithmetic above reproduces every case of the file.
  task automatic check_small_shift(input bit odd_ratio);
    int ratio, shift, test_sample, ref_sample, base;
    longint test_i, test_q, ref_i, ref_q, expected_real, expected_imag;
    ratio = odd_ratio ? 37 : 16;
    shift = odd_ratio ? 9 : 8;
    test_sample = odd_ratio ? 30 : 100;
    ref_sample = odd_ratio ? -20 : -60;
    for (int record = 0; record < CASE_LIMIT && case_words[record * CASE_WORDS] !== {HEX_FILL, HEX_FILL};
         record++) begin
      base = record * CASE_WORDS;
      for (int field = 0; field < 4; field++)
        if (dc_output(int'(case_words[base]), int'(case_words[base + 1]), int'(case_words[base + 2]),
                      int'($signed(case_words[base + 3 + field / 2])), field % 2 == 0 ? 32767 : -101)
            != longint'($signed(case_words[base + 6 + field])))
          fail($sformatf("dc_cases.hex case %0d word %0d differs from the testbench's DC arithmetic",
                         record, 6 + field));
    end
    test_i = dc_output(ratio, shift, 32'h4000, test_sample, 32767);
    test_q = dc_output(ratio, shift, 32'h4000, test_sample, -101);
    ref_i = dc_output(ratio, shift, 32'h4000, ref_sample, 32767);
    ref_q = dc_output(ratio, shift, 32'h4000, ref_sample, -101);
    expected_real = (test_i * ref_i + test_q * ref_q) <<< 16;
    expected_imag = (test_q * ref_i - test_i * ref_q) <<< 16;
    note($sformatf("DC case: R %0d, CIC_SHIFT %0d, test %0d, ref %0d", ratio, shift, test_sample, ref_sample));

    reg_write(CONTROL_ADDR, 0);
    wait_config_idle(50.0);
    set_dc(test_sample, ref_sample);
    reg_write(DECIMATION_ADDR, ratio);
    reg_write(CIC_SHIFT_ADDR, shift);
    reg_write(GAIN_TRIM_ADDR, 32'h4000);
    reg_write(CONTROL_ADDR, NCO_RUN);
    wait_config_idle(50.0);
    #(8.0 * ratio * smp_period);
    base = point_real.size();
    start_measurement(2);
    wait_points(base + 2, 60.0 * ratio * smp_period / 1000.0 + 20.0, "DC points with a small CIC_SHIFT");
    for (int index = base; index < point_real.size(); index++)
      if (point_real[index] != expected_real || point_imag[index] != expected_imag)
        fail($sformatf("R %0d, CIC_SHIFT %0d: point %0d + j%0d, expected %0d + j%0d", ratio, shift,
                       point_real[index], point_imag[index], expected_real, expected_imag));
  endtask

  // Points of 16 words across a band change and an smp_rst_n pulse, each in
  // the middle of a point, with the last DC case still applied. Every point,
  // the two restarted ones included, must give the settled value exactly, so
  // an unsettled output taken into a restarted point shows.
  task automatic check_settling(input int ratio, input longint settled_real, input longint settled_imag);
    int base, restarted;
    set_samples(4);
    #(6.0 * ratio * smp_period);
    base = point_real.size();
    start_measurement(7);
    wait_points(base + 2, 40.0 * ratio * smp_period / 1000.0 + 20.0, "points before the band change");

    // band change half way through a point
    #(8.0 * ratio * smp_period);
    band_change(20.0, 2, 0.0, ratio);
    wait_points(base + 4, 80.0 * ratio * smp_period / 1000.0 + 20.0, "points after the band change");

    // smp_rst_n alone half way through a point
    #(8.0 * ratio * smp_period);
    @(posedge smp_clk);
    #(smp_period / 4.0);
    smp_rst_n = 0;
    repeat (6)
      @(posedge smp_clk);
    #(smp_period / 4.0);
    smp_rst_n = 1;
    wait_measurements(measurements_completed + 1, 80.0 * ratio * smp_period / 1000.0 + 50.0,
                      "measurement across the band change and smp_rst_n");

    restarted = 0;
    for (int index = base; index < point_real.size(); index++) begin
      restarted += point_user[index][1];
      if (point_real[index] != settled_real || point_imag[index] != settled_imag)
        fail($sformatf("R %0d: point %0d (tuser %0d) gives %0d + j%0d, settled value %0d + j%0d", ratio, index,
                       point_user[index], point_real[index], point_imag[index], settled_real, settled_imag));
    end
    if (restarted != 2)
      fail($sformatf("R %0d: %0d restarted points across a band change and smp_rst_n, expected 2", ratio, restarted));
  endtask

  // GAIN_TRIM is written while ctl_smp_valid is low for 36 smp_clk edges,
  // short of the band-change clear. The sample domain takes no configuration
  // in the drop, so a word strobed in it keeps the old trim even when it is
  // written after the resume. A word reaches the FIFO at least four smp
  // cycles after its strobe, because one multiplier trims its four values in
  // turn, so at least 4 of the 16 resume phases must start with an old word.
  localparam int TRIM_DROPS        = 16;
  localparam int TRIM_DROP_EDGES   = 36;
  localparam int TRIM_DROP_SPACING = 417;  // 26 periods of R = 16 and one edge
  localparam int TRIM_OLD_PHASES   = 4;

  task automatic check_trim_handshake();
    int ratio, test_sample, ref_sample, base, done, old_phases, old_words;
    int trims [2] = '{32'h4000, 32'h2000};
    longint word_real [2], word_imag [2], test_i, test_q, ref_i, ref_q;
    longint expected_real, expected_imag;
    bit write_done, ready_fell;
    ratio = 16;
    test_sample = 1000;
    ref_sample = -700;
    for (int index = 0; index < 2; index++) begin
      test_i = dc_output(ratio, 12, trims[index], test_sample, 32767);
      test_q = dc_output(ratio, 12, trims[index], test_sample, -101);
      ref_i = dc_output(ratio, 12, trims[index], ref_sample, 32767);
      ref_q = dc_output(ratio, 12, trims[index], ref_sample, -101);
      word_real[index] = test_i * ref_i + test_q * ref_q;
      word_imag[index] = test_q * ref_i - test_i * ref_q;
    end
    note($sformatf("GAIN_TRIM across %0d drops of ctl_smp_valid: R %0d, test %0d, ref %0d", TRIM_DROPS, ratio,
                   test_sample, ref_sample));

    // settled DC at the first trim
    reg_write(CONTROL_ADDR, 0);
    wait_config_idle(50.0);
    set_dc(test_sample, ref_sample);
    reg_write(DECIMATION_ADDR, ratio);
    reg_write(CIC_SHIFT_ADDR, 12);
    reg_write(GAIN_TRIM_ADDR, trims[0]);
    reg_write(CONTROL_ADDR, NCO_RUN);
    wait_config_idle(50.0);
    #(8.0 * ratio * smp_period);
    set_samples(4);
    base = point_real.size();
    done = measurements_completed;
    start_measurement(TRIM_DROPS + 1);
    wait_points(base + 1, 40.0 * ratio * smp_period / 1000.0 + 20.0, "point before the GAIN_TRIM drops");

    // drops with a trim write inside each
    for (int drop = 1; drop <= TRIM_DROPS; drop++) begin
      @(posedge smp_clk);
      #(smp_period / 4.0);
      ctl_smp_valid = 0;
      stream_breaks++;
      write_done = 0;
      ready_fell = 0;
      fork
        begin
          repeat (3)
            @(posedge smp_clk);
          reg_write(GAIN_TRIM_ADDR, trims[drop % 2]);
          write_done = 1;
        end
        begin
          repeat (TRIM_DROP_EDGES) begin
            @(posedge smp_clk);
            if (!ctl_smp_ready)
              ready_fell = 1;
          end
          if (!write_done)
            fail($sformatf("drop %0d: GAIN_TRIM write still open after %0d smp_clk edges", drop,
                           TRIM_DROP_EDGES));
        end
      join
      #(smp_period / 4.0);
      ctl_smp_valid = 1;
      if (ready_fell)
        fail($sformatf("drop %0d: ctl_smp_ready fell in a drop of %0d smp_clk edges", drop, TRIM_DROP_EDGES));
      repeat (TRIM_DROP_SPACING - TRIM_DROP_EDGES - 1)
        @(posedge smp_clk);
    end
    wait_measurements(done + 1, 40.0 * ratio * smp_period / 1000.0 + 20.0,
                      "measurement across the GAIN_TRIM drops");
    if (point_real.size() != base + TRIM_DROPS + 1) begin
      fail($sformatf("%0d points across %0d GAIN_TRIM drops, expected %0d", point_real.size() - base,
                     TRIM_DROPS, TRIM_DROPS + 1));
      return;
    end

    // first point at the first trim, then one restarted point per drop
    if (point_real[base] != word_real[0] <<< 16 || point_imag[base] != word_imag[0] <<< 16)
      fail($sformatf("point %0d before the drops: %0d + j%0d, expected %0d + j%0d", base, point_real[base],
                     point_imag[base], word_real[0] <<< 16, word_imag[0] <<< 16));
    old_phases = 0;
    for (int drop = 1; drop <= TRIM_DROPS; drop++) begin
      int index, new_trim, old_trim;
      index = base + drop;
      new_trim = drop % 2;
      old_trim = 1 - new_trim;
      if (!point_user[index][1])
        fail($sformatf("point %0d after drop %0d: no gap flag in tuser", index, drop));
      old_words = -1;
      for (int count = 0; count < 16 && old_words < 0; count++) begin
        expected_real = (count * word_real[old_trim] + (16 - count) * word_real[new_trim]) <<< 12;
        expected_imag = (count * word_imag[old_trim] + (16 - count) * word_imag[new_trim]) <<< 12;
        if (point_real[index] == expected_real && point_imag[index] == expected_imag)
          old_words = count;
      end
      if (old_words < 0)
        fail($sformatf("point %0d after drop %0d: %0d + j%0d is not old-trim words followed by new-trim words",
                       index, drop, point_real[index], point_imag[index]));
      else if (old_words > 0)
        old_phases++;
      if (verbose)
        note($sformatf("drop %0d: %0d words of the old trim in the restarted point", drop, old_words));
    end
    note($sformatf("GAIN_TRIM drops: %0d of %0d resume phases start with a word of the old trim", old_phases,
                   TRIM_DROPS));
    if (old_phases < TRIM_OLD_PHASES)
      fail($sformatf("%0d of %0d resume phases start with a word of the old trim, expected at least %0d %s",
                     old_phases, TRIM_DROPS, TRIM_OLD_PHASES, "(a trim written in a drop reached words strobed in it)"));
  endtask

  task automatic test_loop();
    logic [31:0] status, power;
    real step_total;
    watchdog_us = 2600.0;
    start_run(1);
    set_tracking_tone(16);
    configure_tracking(16, NCO_RUN | LOOP_ENABLE);
    #10000.0;

    // coarse sweep onto the tone
    run_sweep(400.0);
    read_expect(PEAK_BIN_ADDR, SPECTRUM_BINS + TRACK_BIN, '1, OKAY);
    read_expect(SEED_ADDR, TRACK_NCO_FREQ + 32'(TRACK_BIN * 32'h0008_0000), '1, OKAY);
    reg_read(PEAK_POWER_ADDR, power);
    if (real'(power) < 0.7 * (4.0 * TRACK_AMPLITUDE) ** 2 || real'(power) > 1.2 * (4.0 * TRACK_AMPLITUDE) ** 2)
      fail($sformatf("PEAK_POWER %0d, far from the tone's %0.0f", power, (4.0 * TRACK_AMPLITUDE) ** 2));
    check_spectrum_window(2, 32'h8143);

    // lock, then hold lock through a drift of 3 bins in 400 us
    wait_locked(200.0, "loop after the sweep");
    step_total = 3.0 * 524288.0 / 4294967296.0;
    tone_drift[0] = step_total / (400000.0 / smp_period);
    tone_drift[1] = tone_drift[0];
    for (int poll = 0; poll < 200; poll++) begin
      #2000.0;
      read_status(status);
      if (!status[LOCKED]) begin
        fail($sformatf("LOCKED fell during the drift, %0d us after it began", 2 * (poll + 1)));
        break;
      end
    end
    tone_drift[0] = 0.0;
    tone_drift[1] = 0.0;
    #20000.0;
    read_expect(STATUS_ADDR, 32'h8, 32'h8, OKAY);

    // Repeated sweeps after the converter offset moves to 5 bins and then,
    // tracked, to 7 bins. The loop is locked on the tone when each sweep
    // starts, so a capture taken around the tracked word would put the peak
    // near bin 0 and leave the seed off by the tracked offset.
    move_tone(5.0, 0.0);
    run_sweep(400.0);
    read_expect(PEAK_BIN_ADDR, 5, '1, OKAY);
    read_expect(SEED_ADDR, TRACK_NCO_FREQ + 32'(5 * 32'h0008_0000), '1, OKAY);
    wait_locked(200.0, "loop after the sweep at 5 bins");
    move_tone(7.0, 200.0);
    read_expect(STATUS_ADDR, 32'h8, 32'h8, OKAY);
    run_sweep(400.0);
    read_expect(PEAK_BIN_ADDR, 7, '1, OKAY);
    read_expect(SEED_ADDR, TRACK_NCO_FREQ + 32'(7 * 32'h0008_0000), '1, OKAY);
    wait_locked(200.0, "loop after the sweep at 7 bins");
    check_loop_disable();
  endtask

  // LOOP_KI is set to 0 so that the integrator holds, and the tone moves a
  // quarter bin (1.83 kHz) off the seed, where the proportional term alone
  // keeps lock with about 3.5 degrees of error. With LOOP_ENABLE cleared the
  // word must drop back to the seed plus the held integrator, so the
  // reference turns at 1.83 kHz and LOCKED must fall.
  task automatic check_loop_disable();
    logic [31:0] status;
    reg_write(LOOP_KI_ADDR, 0);
    wait_config_idle(20.0);
    move_tone(7.25, 0.0);
    #40000.0;
    read_status(status);
    if (!status[LOCKED])
      fail($sformatf("proportional loop a quarter bin off the seed not locked (STATUS 0x%08h)", status));
    reg_write(CONTROL_ADDR, NCO_RUN);
    wait_config_idle(20.0);
    wait_status(LOCKED, 0, 60.0, "LOOP_ENABLE cleared a quarter bin off the seed");
  endtask

  // Tone on both channels at a number of R = 16 bins from TRACK_NCO_FREQ,
  // reached in a straight line over the given time, or at once for 0.
  task automatic move_tone(input real offset_bins, input real duration_us);
    real target, cycles;
    target = (real'(TRACK_NCO_FREQ) + offset_bins * 524288.0) / 4294967296.0;
    if (duration_us > 0.0) begin
      cycles = duration_us * 1000.0 / smp_period;
      tone_drift[0] = (target - tone_step[0]) / cycles;
      tone_drift[1] = (target - tone_step[1]) / cycles;
      #(duration_us * 1000.0);
      tone_drift[0] = 0.0;
      tone_drift[1] = 0.0;
    end
    tone_step[0] = target;
    tone_step[1] = target;
  endtask

  task automatic test_axi();
    logic [31:0] data, original;
    logic [1:0]  write_resp, read_resp;
    logic [13:0] unlisted [5] = '{14'h03C, 14'h06C, 14'h070, 14'h400, 14'hFFC};
    logic [13:0] read_only [13] = '{ID_ADDR, STATUS_ADDR, PEAK_BIN_ADDR, PEAK_POWER_ADDR, BAND_POWER_LO_ADDR,
                                    BAND_POWER_HI_ADDR, NOISE_POWER_ADDR, SIGNAL_POWER_LO_ADDR,
                                    SIGNAL_POWER_HI_ADDR, SEED_ADDR, FFT_CYCLES_ADDR, ID_ADDR, SEED_ADDR};
    watchdog_us = 2500.0;
    reset_all();
    check_reset_values(1);
    wait_config_idle(20.0);

    // unlisted and unmapped addresses
    foreach (unlisted[index]) begin
      read_expect(unlisted[index], 0, '1, OKAY);
      write_expect(unlisted[index], '1, 4'hF, OKAY);
      read_expect(unlisted[index], 0, '1, OKAY);
    end
    read_expect(14'h2000, 0, '1, DECERR);
    read_expect(14'h2A50, 0, '1, DECERR);
    read_expect(14'h3FFC, 0, '1, DECERR);
    write_expect(14'h2000, '1, 4'hF, DECERR);
    write_expect(14'h3FFC, '1, 4'hF, DECERR);

    // the two lowest address bits are ignored
    reg_write(LOOP_KP_ADDR, 32'h1357);
    read_expect(LOOP_KP_ADDR | 14'h3, 32'h1357, '1, OKAY);
    reg_write(LOOP_KP_ADDR | 14'h1, 32'h2468);
    read_expect(LOOP_KP_ADDR, 32'h2468, '1, OKAY);

    // field widths
    reg_write(CONTROL_ADDR, 32'hFFFF_FFF8);
    read_expect(CONTROL_ADDR, 0, '1, OKAY);
    reg_write(CIC_SHIFT_ADDR, '1);
    read_expect(CIC_SHIFT_ADDR, 32'h1F, '1, OKAY);
    reg_write(GAIN_TRIM_ADDR, '1);
    read_expect(GAIN_TRIM_ADDR, 32'hFFFF, '1, OKAY);
    reg_write(LOOP_KP_ADDR, '1);
    read_expect(LOOP_KP_ADDR, 32'hFFFF, '1, OKAY);
    reg_write(LOOP_KI_ADDR, '1);
    read_expect(LOOP_KI_ADDR, 32'hFFFF, '1, OKAY);
    reg_write(NCO_FREQ_ADDR, '1);
    read_expect(NCO_FREQ_ADDR, '1, '1, OKAY);
    reg_write(BIN_STEP_ADDR, 32'h8765_4321);
    read_expect(BIN_STEP_ADDR, 32'h8765_4321, '1, OKAY);
    reg_write(NOISE_RECIP_ADDR, '1);
    read_expect(NOISE_RECIP_ADDR, 32'h00FF_FFFF, '1, OKAY);
    reg_write(SWEEP_CONFIG_ADDR, 32'hFFFF_FE64);
    read_expect(SWEEP_CONFIG_ADDR, 32'h064, '1, OKAY);
    reg_write(SWEEP_CONFIG_ADDR, 32'h164);
    read_expect(SWEEP_CONFIG_ADDR, 32'h164, '1, OKAY);
    reg_write(POINT_COUNT_ADDR, 32'hFFFF);
    read_expect(POINT_COUNT_ADDR, 32'hFFFF, '1, OKAY);

    // refused values leave the register unchanged
    write_expect(SWEEP_CONFIG_ADDR, 32'h065, 4'hF, SLVERR);
    read_expect(SWEEP_CONFIG_ADDR, 32'h164, '1, OKAY);
    write_expect(DECIMATION_ADDR, 15, 4'hF, SLVERR);
    write_expect(DECIMATION_ADDR, 0, 4'hF, SLVERR);
    write_expect(DECIMATION_ADDR, 257, 4'hF, SLVERR);
    write_expect(DECIMATION_ADDR, 32'h1FF, 4'hF, SLVERR);
    read_expect(DECIMATION_ADDR, 16, '1, OKAY);
    reg_write(DECIMATION_ADDR, 256);
    read_expect(DECIMATION_ADDR, 256, '1, OKAY);
    reg_write(DECIMATION_ADDR, 37);
    read_expect(DECIMATION_ADDR, 37, '1, OKAY);
    write_expect(SAMPLES_LOG2_ADDR, 3, 4'hF, SLVERR);
    write_expect(SAMPLES_LOG2_ADDR, 17, 4'hF, SLVERR);
    write_expect(SAMPLES_LOG2_ADDR, 0, 4'hF, SLVERR);
    read_expect(SAMPLES_LOG2_ADDR, 4, '1, OKAY);
    reg_write(SAMPLES_LOG2_ADDR, 16);
    read_expect(SAMPLES_LOG2_ADDR, 16, '1, OKAY);
    write_expect(POINT_COUNT_ADDR, 0, 4'hF, SLVERR);
    read_expect(POINT_COUNT_ADDR, 32'hFFFF, '1, OKAY);

    // read-only registers keep their values
    foreach (read_only[index]) begin
      axi_write(read_only[index], '1, 4'hF, write_resp);
      read_expect(read_only[index], read_only[index] == ID_ADDR ? ID_VALUE : 0,
                  read_only[index] == STATUS_ADDR ? ~32'h58 : '1, OKAY);
    end

    // byte strobes
    reg_write(NCO_FREQ_ADDR, 32'h1122_3344);
    write_expect(NCO_FREQ_ADDR, 32'hAABB_CCDD, 4'b0101, OKAY);
    read_expect(NCO_FREQ_ADDR, 32'h11BB_33DD, '1, OKAY);
    write_expect(NCO_FREQ_ADDR, 32'h5566_7788, 4'b1010, OKAY);
    read_expect(NCO_FREQ_ADDR, 32'h55BB_77DD, '1, OKAY);
    write_expect(NCO_FREQ_ADDR, 32'h0, 4'b0000, OKAY);
    read_expect(NCO_FREQ_ADDR, 32'h55BB_77DD, '1, OKAY);
    reg_write(GAIN_TRIM_ADDR, 32'h4000);
    write_expect(GAIN_TRIM_ADDR, 32'hFFFF_12FF, 4'b0010, OKAY);
    read_expect(GAIN_TRIM_ADDR, 32'h1200, '1, OKAY);

    // address and data in either order, and stalled responses
    axi_transfer(1, LOOP_KI_ADDR, 32'h0111, 4'hF, 0, 3, 0, 0, 0, 0, 0, write_resp, data, read_resp);
    if (write_resp !== OKAY)
      fail("write with data three cycles after the address not answered OKAY");
    read_expect(LOOP_KI_ADDR, 32'h0111, '1, OKAY);
    axi_transfer(1, LOOP_KI_ADDR, 32'h0222, 4'hF, 3, 0, 0, 0, 0, 0, 0, write_resp, data, read_resp);
    if (write_resp !== OKAY)
      fail("write with the address three cycles after the data not answered OKAY");
    read_expect(LOOP_KI_ADDR, 32'h0222, '1, OKAY);
    axi_transfer(1, LOOP_KI_ADDR, 32'h0333, 4'hF, 0, 0, 0, 0, 0, 3, 0, write_resp, data, read_resp);
    if (write_resp !== OKAY)
      fail("write with bready held low not answered OKAY");
    axi_transfer(0, 0, 0, 0, 0, 0, 1, LOOP_KI_ADDR, 0, 0, 4, write_resp, data, read_resp);
    if (read_resp !== OKAY || data !== 32'h0333)
      fail($sformatf("read with rready held low: 0x%08h response %0d, expected 0x333", data, read_resp));

    // a write and a read presented at the same edge: the write goes first
    foreach (unlisted[index]) begin
      data = 32'h0A0A + index * 32'h1111;
      axi_transfer(1, LOOP_KP_ADDR, data, 4'hF, 0, 0, 1, LOOP_KP_ADDR, 0, 0, 0, write_resp, original, read_resp);
      if (write_resp !== OKAY || read_resp !== OKAY || original !== data)
        fail($sformatf("write and read of LOOP_KP at one edge: read 0x%08h (response %0d), wrote 0x%08h",
                       original, read_resp, data));
    end

    // tables
    reg_write(SAMPLES_LOG2_ADDR, 4);
    reg_write(POINT_COUNT_ADDR, 1);
    reg_write(DECIMATION_ADDR, 16);
    reg_write(CIC_SHIFT_ADDR, 12);
    reg_write(SWEEP_CONFIG_ADDR, 2);
    reg_write(NOISE_RECIP_ADDR, 32'h8143);
    reg_write(LOOP_KP_ADDR, 0);
    reg_write(LOOP_KI_ADDR, 0);
    wait_config_idle(20.0);
    load_tables();
    for (int index = 0; index < TABLE_WORDS; index++) begin
      read_expect(NCO_TABLE_BASE + 14'(index * 4), nco_words[index], '1, OKAY);
      read_expect(TWIDDLE_BASE + 14'(index * 4), twiddle_words[index], '1, OKAY);
    end
    write_expect(TWIDDLE_BASE + 14'd28, 32'hA5A5_A5A5, 4'b1001, OKAY);
    read_expect(TWIDDLE_BASE + 14'd28, {8'hA5, twiddle_words[7][23:8], 8'hA5}, '1, OKAY);
    reg_write(TWIDDLE_BASE + 14'd28, twiddle_words[7]);
    write_expect(NCO_TABLE_BASE + 14'd12, 32'h5A5A_5A5A, 4'b0110, OKAY);
    read_expect(NCO_TABLE_BASE + 14'd12, {nco_words[3][31:24], 16'h5A5A, nco_words[3][7:0]}, '1, OKAY);
    reg_write(NCO_TABLE_BASE + 14'd12, nco_words[3]);
    write_expect(SPECTRUM_BASE, 0, 4'hF, SLVERR);
    write_expect(SPECTRUM_BASE + 14'h7FC, 0, 4'hF, SLVERR);

    // the NCO table is closed while the NCO runs
    set_tracking_tone(16);
    reg_write(NCO_FREQ_ADDR, TRACK_NCO_FREQ);
    reg_write(BIN_STEP_ADDR, 32'h0008_0000);
    reg_write(GAIN_TRIM_ADDR, 32'h4000);
    reg_write(CONTROL_ADDR, NCO_RUN);
    wait_config_idle(20.0);
    read_expect(NCO_TABLE_BASE + 14'd8, 0, '1, SLVERR);
    write_expect(NCO_TABLE_BASE + 14'd8, 32'h0, 4'hF, SLVERR);

    // RW* registers and the twiddle and spectrum windows are closed by a sweep
    sweep_count++;
    reg_write(COMMAND_ADDR, 1);
    write_expect(NCO_FREQ_ADDR, 32'h1, 4'hF, SLVERR);
    write_expect(BIN_STEP_ADDR, 32'h1, 4'hF, SLVERR);
    write_expect(SAMPLES_LOG2_ADDR, 5, 4'hF, SLVERR);
    write_expect(POINT_COUNT_ADDR, 9, 4'hF, SLVERR);
    write_expect(SWEEP_CONFIG_ADDR, 3, 4'hF, SLVERR);
    write_expect(NOISE_RECIP_ADDR, 32'h1, 4'hF, SLVERR);
    read_expect(TWIDDLE_BASE + 14'd4, 0, '1, SLVERR);
    write_expect(TWIDDLE_BASE + 14'd4, 32'h0, 4'hF, SLVERR);
    read_expect(SPECTRUM_BASE + 14'd4, 0, '1, SLVERR);
    reg_write(LOOP_KI_ADDR, 32'h77);
    read_expect(LOOP_KI_ADDR, 32'h77, '1, OKAY);
    reg_write(LOOP_KI_ADDR, 0);
    #20000.0;
    read_expect(STATUS_ADDR, 32'h1, 32'h1, OKAY);
    write_expect(NCO_FREQ_ADDR, 32'h1, 4'hF, SLVERR);
    read_expect(TWIDDLE_BASE + 14'd4, 0, '1, SLVERR);
    read_expect(SPECTRUM_BASE + 14'd4, 0, '1, SLVERR);
    wait_sweep(400.0);
    read_expect(NCO_FREQ_ADDR, TRACK_NCO_FREQ, '1, OKAY);
    read_expect(BIN_STEP_ADDR, 32'h0008_0000, '1, OKAY);
    read_expect(SAMPLES_LOG2_ADDR, 4, '1, OKAY);
    read_expect(POINT_COUNT_ADDR, 1, '1, OKAY);
    read_expect(SWEEP_CONFIG_ADDR, 2, '1, OKAY);
    read_expect(NOISE_RECIP_ADDR, 32'h8143, '1, OKAY);
    read_expect(TWIDDLE_BASE + 14'd4, twiddle_words[1], '1, OKAY);
    read_expect(PEAK_BIN_ADDR, SPECTRUM_BINS + TRACK_BIN, '1, OKAY);
    check_spectrum_window(2, 32'h8143);

    // RW* registers are closed by a measurement
    expected_point_count = 3;
    start_measurement(3);
    write_expect(SAMPLES_LOG2_ADDR, 5, 4'hF, SLVERR);
    #10000.0;
    write_expect(POINT_COUNT_ADDR, 7, 4'hF, SLVERR);
    wait_measure_idle(100.0, "measurement of 3 points");
    read_expect(POINT_COUNT_ADDR, 3, '1, OKAY);
    if (measurements_completed != 1)
      fail($sformatf("%0d measurements delivered, expected 1", measurements_completed));

    // writing 0 to COMMAND requests nothing
    reg_write(COMMAND_ADDR, 0);
    read_expect(COMMAND_ADDR, 0, '1, OKAY);
    #5000.0;
    read_expect(STATUS_ADDR, 0, 32'h3, OKAY);

    // the NCO table is closed while a configuration transfer is pending
    reg_write(CONTROL_ADDR, 0);
    wait_config_idle(20.0);
    read_expect(NCO_TABLE_BASE, nco_words[0], '1, OKAY);
    band_stop(2);
    #2000.0;
    reg_write(CONTROL_ADDR, LOOP_ENABLE);
    read_expect(STATUS_ADDR, 32'h40, 32'h50, OKAY);
    read_expect(NCO_TABLE_BASE, 0, '1, SLVERR);
    write_expect(NCO_TABLE_BASE, 32'h0, 4'hF, SLVERR);

    // counters clear on any write while no word can arrive
    reg_read(DROP_COUNT_ADDR, data);
    if (data == 0)
      fail("DROP_COUNT still 0 after idle time with the front end running");
    reg_read(GAP_COUNT_ADDR, data);
    if (data == 0)
      fail("GAP_COUNT still 0 after configuration transfers that restart settling");
    reg_write(DROP_COUNT_ADDR, 32'h1234);
    reg_write(GAP_COUNT_ADDR, 32'h0);
    read_expect(DROP_COUNT_ADDR, 0, '1, OKAY);
    read_expect(GAP_COUNT_ADDR, 0, '1, OKAY);
    band_restart(0.0);
    wait_config_idle(20.0);
    read_expect(CONTROL_ADDR, LOOP_ENABLE, '1, OKAY);
    read_expect(NCO_TABLE_BASE, nco_words[0], '1, OKAY);
    check_shift_clocks();
  endtask

  // SHIFT MODE CLOCKS
  // With scan_mode = 1 every domain runs on the rising edge of scan_clk, so no
  // output may change away from one. A read of ID is made on scan_clk to give
  // the slave something to answer. scan_en stays 0 so that a netlist with
  // stitched chains still carries out the read.
  real last_scan_rise = 0.0;
  bit  shift_watch = 0;

  always @(posedge scan_clk) last_scan_rise = $realtime;

  always @(s_axi_awready or s_axi_wready or s_axi_arready or s_axi_bvalid or s_axi_rvalid or s_axi_rdata
           or m_axis_tvalid or ctl_standby_ack or ctl_smp_ready)
    if (shift_watch && $realtime - last_scan_rise > 2.0)
      fail($sformatf("output changed %0.1f ns after a rising edge of scan_clk in shift mode",
                     $realtime - last_scan_rise));

  task automatic check_shift_clocks();
    int cycles;
    @(negedge scan_clk);
    scan_mode = 1;
    repeat (6)
      @(negedge scan_clk);
    shift_watch = 1;
    s_axi_araddr = ID_ADDR;
    s_axi_arvalid = 1;
    s_axi_rready = 1;
    cycles = 0;
    do begin
      @(negedge scan_clk);
      cycles++;
    end while (!s_axi_arready && cycles < 20);
    @(negedge scan_clk);
    s_axi_arvalid = 0;
    while (!s_axi_rvalid && cycles < 40) begin
      @(negedge scan_clk);
      cycles++;
    end
    if (!s_axi_rvalid || s_axi_rdata !== ID_VALUE || s_axi_rresp !== OKAY)
      fail($sformatf("read of ID on scan_clk in shift mode: rvalid %0d, data 0x%08h", s_axi_rvalid, s_axi_rdata));
    repeat (4)
      @(negedge scan_clk);
    shift_watch = 0;
    scan_mode = 0;
  endtask

  task automatic test_core_reset();
    int base;
    longint gaps;
    logic [31:0] fft_length, peak_power;
    watchdog_us = 1500.0;
    start_run(1);
    reg_write(CONTROL_ADDR, NCO_RUN | TEST_PATTERN);
    wait_config_idle(20.0);
    set_samples(4);
    pattern_expected = 1;
    drops_within_forbidden = 1;
    sink_ready_percent = 60;
    #5000.0;
    reg_write(GAP_COUNT_ADDR, 0);

    // a running measurement with a second one pending
    start_measurement(40);
    wait_points(5, 100.0, "first measurement");
    reg_write(COMMAND_ADDR, 2);
    read_expect(COMMAND_ADDR, 2, '1, OKAY);
    wait_points(10, 100.0, "first measurement");
    #2000.0;

    // core_rst_n alone
    @(posedge core_clk);
    #2.0;
    core_rst_n = 0;
    measurement_abort_allowed = 1;
    read_expect(STATUS_ADDR, 0, 32'h3, OKAY);
    read_expect(COMMAND_ADDR, 2, '1, OKAY);
    read_expect(CONTROL_ADDR, NCO_RUN | TEST_PATTERN, '1, OKAY);
    read_expect(SAMPLES_LOG2_ADDR, 4, '1, OKAY);
    read_expect(POINT_COUNT_ADDR, 40, '1, OKAY);
    if (ctl_standby_ack)
      fail("ctl_standby_ack high during core_rst_n");
    sink_ready_percent = 100;
    @(posedge core_clk);
    #2.0;
    core_rst_n = 1;

    // first cycles after the release: no beat, no ack, registers answer
    fork
      begin
        for (int edge_index = 1; edge_index <= 16; edge_index++) begin
          @(negedge core_clk);
          if (m_axis_tvalid)
            fail($sformatf("m_axis_tvalid high %0d cycles after core_rst_n, before any new result", edge_index));
          if (ctl_standby_ack)
            fail("ctl_standby_ack high after core_rst_n");
        end
      end
      read_expect(ID_ADDR, ID_VALUE, '1, OKAY);
    join

    // the pending measurement runs once, the aborted one never again
    wait_measurements(1, 400.0, "pending measurement after core_rst_n");
    base = point_real.size();
    #(3.0 * 16.0 * 16.0 * smp_period);
    if (point_real.size() != base)
      fail($sformatf("%0d points delivered after the pending measurement ended", point_real.size() - base));
    read_expect(STATUS_ADDR, 0, 32'h3, OKAY);
    read_expect(COMMAND_ADDR, 0, '1, OKAY);
    read_counter(GAP_COUNT_ADDR, gaps);
    if (gaps < 1 || gaps > 2)
      fail($sformatf("GAP_COUNT %0d after a lone core_rst_n, expected 1 or 2", gaps));
    check_reset_gaps();

    // core_rst_n while in standby
    standby_enter();
    @(posedge core_clk);
    #2.0;
    core_rst_n = 0;
    @(negedge core_clk);
    if (ctl_standby_ack)
      fail("ctl_standby_ack high during core_rst_n in standby");
    repeat (8)
      @(posedge core_clk);
    #2.0;
    core_rst_n = 1;
    for (int edge_index = 1; edge_index <= 2; edge_index++) begin
      @(negedge core_clk);
      if (ctl_standby_ack)
        fail($sformatf("ctl_standby_ack high on edge %0d after core_rst_n", edge_index));
    end
    for (int edge_index = 3; edge_index <= 8 && !ctl_standby_ack; edge_index++)
      @(negedge core_clk);
    if (!ctl_standby_ack)
      fail("standby not entered again after core_rst_n with the request still high");
    standby_leave();
    start_measurement(2);
    wait_measurements(2, 100.0, "measurement after standby and core_rst_n");

    // A sweep that has run is not run again after a lone reset of either
    // end. Its results live in the cfg domain and survive core_rst_n.
    run_sweep(400.0);
    reg_read(FFT_CYCLES_ADDR, fft_length);
    reg_read(PEAK_POWER_ADDR, peak_power);
    @(posedge core_clk);
    #2.0;
    core_rst_n = 0;
    repeat (4)
      @(posedge core_clk);
    #2.0;
    core_rst_n = 1;
    read_expect(FFT_CYCLES_ADDR, fft_length, '1, OKAY);
    read_expect(PEAK_POWER_ADDR, peak_power, '1, OKAY);
    read_expect(STATUS_ADDR, 32'h4, 32'h4, OKAY);
    expect_no_command(30.0, "after core_rst_n alone");
    @(posedge cfg_clk);
    #2.0;
    cfg_rst_n = 0;
    repeat (2)
      @(posedge cfg_clk);
    #2.0;
    cfg_rst_n = 1;
    expect_no_command(30.0, "after cfg_rst_n alone");
    check_sweep_aborts();
  endtask

  // A lone cfg_rst_n during the capture, the transform and the power pass of
  // a sweep (about 60, 150 and 170 us after it is taken at R = 16 and
  // 60 MHz) ends it without results, and the next sweep is whole.
  task automatic check_sweep_aborts();
    real delays [3] = '{60.0, 150.0, 170.0};
    foreach (delays[trial]) begin
      reg_write(CONTROL_ADDR, NCO_RUN | TEST_PATTERN);
      wait_config_idle(20.0);
      sweep_count++;
      reg_write(COMMAND_ADDR, 1);
      wait_status(SWEEP_BUSY, 1, 20.0, "sweep to be aborted");
      #(delays[trial] * 1000.0);
      @(posedge cfg_clk);
      #2.0;
      cfg_rst_n = 0;
      repeat (2)
        @(posedge cfg_clk);
      #2.0;
      cfg_rst_n = 1;
      wait_status(SWEEP_BUSY, 0, 5.0, $sformatf("sweep aborted %0.0f us after it was taken", delays[trial]));
      read_expect(STATUS_ADDR, 0, 32'h7, OKAY);
      read_expect(PEAK_BIN_ADDR, 0, '1, OKAY);
      read_expect(FFT_CYCLES_ADDR, 0, '1, OKAY);
      expect_no_command(10.0, $sformatf("after a sweep aborted %0.0f us after it was taken", delays[trial]));
    end
    reg_write(CONTROL_ADDR, NCO_RUN | TEST_PATTERN);
    wait_config_idle(20.0);
    run_sweep(400.0);
    read_expect(PEAK_BIN_ADDR, 0, '1, OKAY);
    check_spectrum_window(2, 32'h8143);
  endtask

  // Lone core_rst_n pulses released at 32 phases of the word period, half an
  // smp_clk period apart. Each reset restarts settling when the loop mode is
  // sent again, so releases 400 smp_clk edges apart plus the phase step cover
  // the whole period. The first word written after each reset carries the gap
  // flag, and so does the first settled word after the resend. A word that
  // is written between the two adds a second gap, which some phase must show.
  int smp_edge_count = 0;

  always @(posedge smp_clk) smp_edge_count++;

  task automatic check_reset_gaps();
    longint gaps;
    int doubles, release_edge;
    doubles = 0;
    release_edge = smp_edge_count;
    for (int trial = 0; trial <= 32; trial++) begin
      wait (smp_edge_count == release_edge + 400 + trial / 2 - 1);
      #(smp_period / 4.0);
      core_rst_n = 0;
      @(posedge smp_clk);
      release_edge = smp_edge_count;
      #(smp_period / 4.0 + (trial % 2) * smp_period / 2.0);
      core_rst_n = 1;
      #3000.0;
      read_counter(GAP_COUNT_ADDR, gaps);
      reg_write(GAP_COUNT_ADDR, 0);
      if (verbose)
        note($sformatf("core_rst_n at phase %0d: GAP_COUNT %0d", trial, gaps));
      if (trial == 0)
        continue;
      if (gaps == 2)
        doubles++;
      else if (gaps != 1)
        fail($sformatf("GAP_COUNT %0d after a lone core_rst_n at phase %0d, expected 1 or 2", gaps, trial));
    end
    if (doubles == 0)
      fail("no phase of the word period gave two gap words after a lone core_rst_n");
  endtask

  // No command is taken and no point delivered for the given time.
  task automatic expect_no_command(input real duration_us, input string what);
    logic [31:0] status;
    int base;
    real deadline;
    base = point_real.size();
    deadline = $realtime + duration_us * 1000.0;
    while ($realtime < deadline) begin
      read_status(status);
      if (status[SWEEP_BUSY] || status[MEASURE_BUSY]) begin
        fail($sformatf("%s: STATUS 0x%08h, a command runs that was not requested", what, status));
        break;
      end
      #1000.0;
    end
    read_expect(COMMAND_ADDR, 0, '1, OKAY);
    if (point_real.size() != base)
      fail($sformatf("%s: %0d points delivered with no measurement requested", what, point_real.size() - base));
  endtask

  task automatic test_cfg_reset();
    int base, done;
    real reset_time;
    logic [31:0] data;
    logic [1:0]  write_resp, read_resp;
    int offsets [4] = '{300, 700, 1100, 1500};
    watchdog_us = 3000.0;
    smp_period = 200.0;
    start_run(1);
    reg_write(DECIMATION_ADDR, 24);
    set_samples(4);
    reg_write(CONTROL_ADDR, NCO_RUN | TEST_PATTERN);
    wait_config_idle(50.0);
    pattern_expected = 1;
    drops_within_forbidden = 1;
    #20000.0;

    // cfg_rst_n alone while a read response waits and a measurement runs
    start_measurement(8);
    wait_points(3, 400.0, "measurement before cfg_rst_n");
    check_ratio(0, 24, "before cfg_rst_n");
    #20000.0;
    fork
      axi_transfer(0, 0, 0, 0, 0, 0, 1, STATUS_ADDR, 0, 0, 1000, write_resp, data, read_resp);
      begin
        wait (s_axi_rvalid);
        @(posedge cfg_clk);
        #2.0;
        cfg_rst_n = 0;
        reset_time = $realtime;
        measurement_abort_allowed = 1;
        #1.0;
        if (s_axi_rvalid)
          fail("s_axi_rvalid still high after cfg_rst_n");
      end
    join
    if (!axi_lost)
      fail("read in progress at cfg_rst_n was not lost");
    @(negedge cfg_clk);
    if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
      fail("AXI4-Lite handshake signal high during cfg_rst_n");
    repeat (3)
      @(posedge cfg_clk);
    #2.0;
    cfg_rst_n = 1;
    fork
      begin
        for (int edge_index = 1; edge_index <= 2; edge_index++) begin
          @(posedge cfg_clk);
          #1.0;
          if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
            fail($sformatf("AXI4-Lite ready or valid high on cfg_clk edge %0d after cfg_rst_n", edge_index));
        end
      end
      begin
        axi_write(LOOP_KI_ADDR, 32'h1234, 4'hF, write_resp);
        if (write_resp !== OKAY)
          fail("write presented in the first cycle after cfg_rst_n not answered OKAY");
      end
    join
    read_expect(LOOP_KI_ADDR, 32'h1234, '1, OKAY);

    // NCO_RUN reads 0, but the sample domain runs the NCO until the resend is
    // acknowledged. The table stays closed until then.
    read_expect(STATUS_ADDR, 32'h40, 32'h40, OKAY);
    read_expect(NCO_TABLE_BASE + 14'd4, 0, '1, SLVERR);
    reg_write(LOOP_KI_ADDR, 0);
    check_reset_values(0);
    wait_config_idle(50.0);
    read_expect(NCO_TABLE_BASE + 14'd4, nco_words[1], '1, OKAY);

    // the aborted measurement writes nothing more
    base = point_real.size();
    #(2.0 * 16.0 * 24.0 * smp_period);
    for (int index = 0; index < point_real.size(); index++)
      if (point_time[index] > reset_time + 16.0 * 24.0 * smp_period)
        fail($sformatf("point %0d delivered %0.1f us after cfg_rst_n aborted the measurement",
                       index, (point_time[index] - reset_time) / 1000.0));
    read_expect(STATUS_ADDR, 0, 32'h3, OKAY);
    done = measurements_completed;

    // a short cfg_rst_n pulse during a configuration transfer
    foreach (offsets[trial]) begin
      reg_write(DECIMATION_ADDR, 24);
      reg_write(CONTROL_ADDR, NCO_RUN | TEST_PATTERN);
      wait_config_idle(50.0);
      reg_write(DECIMATION_ADDR, 40);
      #(offsets[trial] * 1.0);
      @(posedge cfg_clk);
      #5.0;
      cfg_rst_n = 0;
      #(core_period * 2.0);
      cfg_rst_n = 1;
      samples_log2 = 4;
      repeat (3)
        @(posedge cfg_clk);
      read_expect(DECIMATION_ADDR, 16, '1, OKAY);
      read_expect(CONTROL_ADDR, 0, '1, OKAY);
      wait_config_idle(50.0);
      reg_write(CONTROL_ADDR, NCO_RUN | TEST_PATTERN);
      wait_config_idle(50.0);
      #(4.0 * 16.0 * smp_period);
      base = point_real.size();
      measurement_abort_allowed = 1;
      start_measurement(3);
      done++;
      wait_measurements(done, 3.0 * 16.0 * 40.0 * smp_period / 1000.0 + 100.0,
                        $sformatf("measurement after a cfg_rst_n pulse %0d ns into a transfer", offsets[trial]));
      check_ratio(base, 16, $sformatf("after a cfg_rst_n pulse %0d ns into a transfer", offsets[trial]));
    end
  endtask

  task automatic test_smp_reset();
    int base, edges;
    watchdog_us = 2000.0;
    start_run(1);
    set_tracking_tone(20);
    configure_tracking(20, NCO_RUN | LOOP_ENABLE);
    set_samples(4);
    #10000.0;
    run_sweep(500.0);
    read_expect(PEAK_BIN_ADDR, SPECTRUM_BINS + TRACK_BIN, '1, OKAY);
    read_expect(SEED_ADDR, 32'(longint'(TRACK_NCO_FREQ) + TRACK_BIN * round_real(8388608.0 / 20)), '1, OKAY);
    check_spectrum_window(2, 32'h8143);
    wait_locked(200.0, "loop before smp_rst_n");
    reg_write(CONTROL_ADDR, NCO_RUN | LOOP_ENABLE | TEST_PATTERN);
    wait_config_idle(20.0);
    pattern_expected = 1;
    drops_within_forbidden = 1;
    sink_ready_percent = 70;
    #3000.0;

    // smp_rst_n alone in a running measurement
    start_measurement(40);
    wait_points(6, 100.0, "measurement before smp_rst_n");
    #2000.0;
    @(posedge smp_clk);
    #(smp_period / 4.0);
    smp_rst_n = 0;
    front_end_epoch++;
    epoch_first_pending = 1;
    #1.0;
    if (ctl_smp_ready)
      fail("ctl_smp_ready high during smp_rst_n");
    read_expect(DECIMATION_ADDR, 20, '1, OKAY);
    repeat (20) begin
      @(negedge smp_clk);
      if (ctl_smp_ready)
        fail("ctl_smp_ready high during smp_rst_n");
    end
    @(posedge smp_clk);
    #(smp_period / 4.0);
    smp_rst_n = 1;
    base = point_real.size();
    fork
      read_expect(CONTROL_ADDR, NCO_RUN | LOOP_ENABLE | TEST_PATTERN, '1, OKAY);
      begin
        edges = 0;
        do begin
          @(posedge smp_clk);
          edges++;
          @(negedge smp_clk);
        end while (!ctl_smp_ready && edges < 64);
        restart_count();
        epoch_word_ns = 20.0 * smp_period;
        if (edges > SMP_RESTART_LIMIT)
          fail($sformatf("ctl_smp_ready rose %0d smp_clk edges after smp_rst_n, limit %0d",
                         edges, SMP_RESTART_LIMIT));
      end
    join

    // the measurement goes on with the programmed ratio, pattern and loop
    wait_measurements(1, 400.0, "measurement across smp_rst_n");
    check_ratio(base, 20, "after smp_rst_n");
    read_expect(STATUS_ADDR, 32'h18, 32'h18, OKAY);
    wait_locked(150.0, "loop after smp_rst_n");
  endtask

  // DROP_COUNT as read while the point after the given one was open, or -1
  // when no read finished safely inside that point.
  function automatic longint drop_count_after(input int index);
    for (int audit = 0; audit < audit_point.size(); audit++)
      if (audit_point[audit] == index && index + 1 < point_time.size()
          && audit_done[audit] < point_time[index + 1] - 40.0 * core_period)
        return audit_value[audit];
    return -1;
  endfunction

  // A measurement ends with point A, ctl_smp_valid falls a given time later
  // with smp_clk running on, and a second measurement starts with point B.
  // Between a DROP_COUNT read while A is open and one after B, every word is
  // in a point, dropped and counted, or discarded by the writer. A short fall
  // keeps the sequence count, so the writer's discards are exact. A band
  // change restarts the count, so the old words that arrive are bounded by
  // the time of the fall instead.
  localparam real PORT_LATENCY_MAX_NS = 375.0;

  task automatic words_across_fall(input int offset_ns, input int low_cycles);
    int done, point_a, point_b;
    real fall_time, since_a, word_ns, window;
    longint drop_a, drop_b, dropped, last_a, first_b, discarded, written, lowest, highest;
    word_ns = 20.0 * smp_period;
    done = measurements_completed;
    start_measurement(3);
    wait_measurements(done + 1, 100.0, "measurement before a fall of ctl_smp_valid");
    point_a = point_real.size() - 1;
    #(offset_ns * 1.0);
    fall_time = $realtime;
    if (low_cycles > 0) begin
      valid_drop(low_cycles, window);
      #2000.0;
    end else begin
      band_change(10.0, 200, 0.0, 20);
      fall_time = band_fall_time;
    end
    start_measurement(3);
    wait_measurements(done + 2, 100.0, "measurement after a fall of ctl_smp_valid");
    point_b = point_real.size() - 3;
    #2000.0;

    drop_a = drop_count_after(point_a - 1);
    drop_b = drop_count_after(point_b);
    if (drop_a < 0 || drop_b < 0 || point_sequence[point_a] < 0 || point_sequence[point_b] < 0) begin
      fail($sformatf("fall %0d ns after point %0d: no DROP_COUNT read or sequence to account the words",
                     offset_ns, point_a));
      return;
    end
    dropped = drop_b - drop_a;
    last_a = point_sequence[point_a] + 15;
    first_b = point_sequence[point_b];
    since_a = fall_time - point_time[point_a];
    if (low_cycles > 0) begin
      discarded = first_b - last_a - 1 - dropped;
      lowest = longint'($floor((window - smp_period) / word_ns));
      highest = longint'($ceil((window + smp_period) / word_ns));
      if (verbose)
        note($sformatf("short fall %0d ns after point %0d: %0d words discarded by the writer", offset_ns,
                       point_a, discarded));
      if (discarded < lowest || discarded > highest)
        fail($sformatf("ctl_smp_valid low for %0.0f ns, %0d ns after point %0d: %0d words discarded by the writer, expected %0d to %0d",
                       window, offset_ns, point_a, discarded, lowest, highest));
    end else begin
      written = dropped - first_b;
      lowest = longint'($floor((since_a + 2.0 * smp_period) / word_ns));
      highest = longint'($floor((since_a + PORT_LATENCY_MAX_NS + 3.0 * smp_period) / word_ns));
      if (verbose)
        note($sformatf("band change %0d ns after point %0d: %0d words after it written before the stop",
                       offset_ns, point_a, written));
      if (written < lowest || written > highest)
        fail($sformatf("band change %0d ns after point %0d: %0d words of the old count arrived after it, expected %0d to %0d",
                       offset_ns, point_a, written, lowest, highest));
    end
  endtask

  task automatic test_band();
    int base;
    int  edges [5] = '{1, 0, 2, 3, 100};
    real stops [5] = '{20.0, 10.0, 10.0, 10.0, 200.0};
    int  offsets [5] = '{0, 90, 180, 270, 40};
    int  fall_offsets [8] = '{40, 80, 120, 160, 200, 240, 280, 320};
    watchdog_us = 2500.0;
    start_run(1);
    set_tracking_tone(20);
    configure_tracking(20, NCO_RUN | LOOP_ENABLE);
    set_samples(4);
    #10000.0;
    reg_write(SWEEP_CONFIG_ADDR, 5);
    reg_write(NOISE_RECIP_ADDR, round_real(16777216.0 / (512.0 - 11.0)));
    run_sweep(500.0);
    read_expect(PEAK_BIN_ADDR, SPECTRUM_BINS + TRACK_BIN, '1, OKAY);
    read_expect(SEED_ADDR, 32'(longint'(TRACK_NCO_FREQ) + TRACK_BIN * round_real(8388608.0 / 20)), '1, OKAY);
    check_spectrum_window(5, round_real(16777216.0 / (512.0 - 11.0)));
    wait_locked(200.0, "loop before the band changes");
    reg_write(CONTROL_ADDR, NCO_RUN | LOOP_ENABLE | TEST_PATTERN);
    wait_config_idle(20.0);
    pattern_expected = 1;
    drops_within_forbidden = 1;
    audit_every_point = 1;
    #3000.0;

    // falls of ctl_smp_valid with smp_clk running on, between measurements
    foreach (fall_offsets[trial])
      words_across_fall(fall_offsets[trial], trial % 2 == 0 ? 0 : 40);

    // band changes inside one long measurement
    base = point_real.size();
    start_measurement(4000);
    wait_points(base + 3, 100.0, "measurement before the band changes");

    // band changes placed at several phases of the word period
    foreach (edges[trial]) begin
      base = point_real.size();
      wait_points(base + 1, 50.0, "point before a band change");
      #(offsets[trial] * 1.0);
      band_change(stops[trial], edges[trial], 0.0, 20);
      base = point_real.size();
      wait_points(base + 5, 100.0, "points after a band change");
      check_ratio(base, 20, $sformatf("band change %0d", trial));
      wait_locked(150.0, $sformatf("loop after band change %0d", trial));
    end

    // a band change at the slowest running clock, which keeps running past the clear
    smp_period = 200.0;
    #4000.0;
    band_change(30.0, 100, 16.666, 20);
    base = point_real.size();
    wait_points(base + 5, 100.0, "points after a band change at 5 MHz");
    check_ratio(base, 20, "band change at 5 MHz");
    if (smp_edges_at_clear == 0)
      fail("the band change at 5 MHz did not reach the clear with smp_clk running");
    check_audits();

    // core resets inside a band change, then a measurement after them
    audit_every_point = 0;
    measurement_abort_allowed = 1;
    core_reset_in_band_change(4.0);
    core_reset_in_band_change(0.4);
    read_expect(STATUS_ADDR, 32'h10, 32'h13, OKAY);
    base = point_real.size();
    start_measurement(2);
    wait_measurements(measurements_completed + 1, 100.0, "measurement after core resets in a band change");
    if (point_real.size() - base != 2)
      fail($sformatf("%0d points after core resets in a band change, expected 2", point_real.size() - base));
  endtask

  // A core reset restarts the band-change count, so ctl_smp_valid low for
  // 40 cycles before the reset and 48 after it is short of the clear.
  bit watching_ready = 0;
  int ready_falls = 0;

  always @(negedge ctl_smp_ready)
    if (watching_ready)
      ready_falls++;

  task automatic core_reset_in_band_change(input real reset_cycles);
    ready_falls = 0;
    watching_ready = 1;
    @(posedge smp_clk);
    #(smp_period / 4.0);
    ctl_smp_valid = 0;
    stream_breaks++;
    repeat (40)
      @(posedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 0;
    #(reset_cycles * core_period);
    core_rst_n = 1;
    repeat (48)
      @(posedge core_clk);
    #(core_period / 4.0);
    ctl_smp_valid = 1;
    repeat (100)
      @(posedge core_clk);
    watching_ready = 0;
    if (ready_falls != 0 || !ctl_smp_ready)
      fail($sformatf("core reset of %0.1f cycles in a band change: ctl_smp_ready fell %0d times, expected it to stay high",
                     reset_cycles, ready_falls));
    else if (verbose)
      note($sformatf("core reset of %0.1f cycles in a band change: ctl_smp_ready stayed high", reset_cycles));
  endtask

  // REGISTER RESET IN STANDBY
  localparam logic [13:0] SWEEP_RESULT_ADDR [9] = '{PEAK_BIN_ADDR, PEAK_POWER_ADDR, BAND_POWER_LO_ADDR,
                                                    BAND_POWER_HI_ADDR, NOISE_POWER_ADDR, SIGNAL_POWER_LO_ADDR,
                                                    SIGNAL_POWER_HI_ADDR, SEED_ADDR, FFT_CYCLES_ADDR};
  localparam int FFT_CYCLES_INDEX = 8;

  logic [31:0] held_status;
  logic [31:0] held_results [9];

  // The slave loads rdata on the edge that raises rvalid. Both handshakes are
  // sampled 1 ns after the falling edge of cfg_clk, where the master drives,
  // and the times kept are those of the rising edges concerned.
  real wake_time = 0.0;
  real read_address_edge = 0.0;
  real read_data_edge = 0.0;
  bit  rvalid_seen = 0;

  always @(negedge ctl_standby_ack) wake_time = $realtime;

  always @(negedge cfg_clk) begin : read_edges
    #1.0;
    if (s_axi_arvalid && s_axi_arready)
      read_address_edge = $realtime - 1.0 + core_period;
    if (s_axi_rvalid && !rvalid_seen)
      read_data_edge = $realtime - 1.0 - core_period;
    rvalid_seen = s_axi_rvalid;
  end

  task automatic read_sweep_results();
    foreach (SWEEP_RESULT_ADDR[index])
      reg_read(SWEEP_RESULT_ADDR[index], held_results[index]);
  endtask

  task automatic expect_sweep_results(input bit held, input string what);
    logic [31:0] value, expected;
    int wrong;
    string first;
    wrong = 0;
    foreach (SWEEP_RESULT_ADDR[index]) begin
      reg_read(SWEEP_RESULT_ADDR[index], value);
      expected = held ? held_results[index] : 32'd0;
      if (value !== expected) begin
        if (wrong == 0)
          first = $sformatf("0x%03h reads 0x%08h, expected 0x%08h", SWEEP_RESULT_ADDR[index], value, expected);
        wrong++;
      end
    end
    if (wrong > 0 && held)
      fail($sformatf("%s: %0d of 9 sweep results (PEAK_BIN to SEED, FFT_CYCLES) differ from what the stopped core held, first %s",
                     what, wrong, first));
    else if (wrong > 0)
      fail($sformatf("%s: %0d of 9 sweep results (PEAK_BIN to SEED, FFT_CYCLES) not 0 after the abort, first %s",
                     what, wrong, first));
  endtask

  // cfg_rst_n pulse with the gate closed. A write to an RW* register and a
  // read of it are presented together in the first cfg_clk cycle after the
  // release, so the write is carried out first and refused.
  task automatic register_reset_in_standby(input logic [13:0] addr, input logic [31:0] value,
                                           input logic [31:0] reset_value, input string what);
    logic [31:0] data;
    logic [1:0]  write_resp, read_resp;
    bit ready;
    @(posedge cfg_clk);
    #2.0;
    cfg_rst_n = 0;
    repeat (3) begin
      @(negedge cfg_clk);
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail($sformatf("%s: AXI4-Lite ready or valid high during cfg_rst_n in standby", what));
    end
    @(posedge cfg_clk);
    #2.0;
    cfg_rst_n = 1;

    fork
      begin
        for (int edge_index = 1; edge_index <= 3; edge_index++) begin
          @(posedge cfg_clk);
          #1.0;
          ready = s_axi_awready || s_axi_wready || s_axi_arready;
          if (edge_index < 3 && (ready || s_axi_bvalid || s_axi_rvalid))
            fail($sformatf("%s: AXI4-Lite ready or valid high on cfg_clk edge %0d after cfg_rst_n in standby",
                           what, edge_index));
          else if (edge_index == 3 && !ready)
            fail($sformatf("%s: no AXI4-Lite ready from cfg_clk edge 3 after cfg_rst_n, with a write and a read waiting",
                           what));
        end
      end
      axi_transfer(1, addr, value, 4'hF, 0, 0, 1, addr, 0, 0, 0, write_resp, data, read_resp);
    join
    if (write_resp !== SLVERR)
      fail($sformatf("%s: RW* write 0x%03h = %0d in the first cycle after cfg_rst_n: response %0d, expected SLVERR with a busy bit held",
                     what, addr, value, write_resp));
    if (read_resp !== OKAY || data !== reset_value)
      fail($sformatf("%s: read 0x%03h in the first cycle after cfg_rst_n: 0x%08h response %0d, expected reset value 0x%08h OKAY",
                     what, addr, data, read_resp, reset_value));
    if (!ctl_standby_ack)
      fail($sformatf("%s: ctl_standby_ack fell during a register reset in standby", what));
  endtask

  // Register domain at reset values, core levels and results as held
  task automatic check_held_after_reset(input string what);
    logic [31:0] status;
    read_status(status);
    if (status[2:0] !== held_status[2:0])
      fail($sformatf("%s: STATUS 0x%08h after cfg_rst_n in standby, expected bits 2-0 %03b as held by the core",
                     what, status, held_status[2:0]));
    expect_sweep_results(1, what);
    read_expect(CONTROL_ADDR, 0, '1, OKAY);
    read_expect(COMMAND_ADDR, 0, '1, OKAY);
    read_expect(LOOP_KP_ADDR, 0, '1, OKAY);
    read_expect(SAMPLES_LOG2_ADDR, 4, '1, OKAY);
    read_expect(POINT_COUNT_ADDR, 1, '1, OKAY);
    read_expect(SWEEP_CONFIG_ADDR, 2, '1, OKAY);
  endtask

  // STATUS and FFT_CYCLES are read back to back across the wake. A read whose
  // data was loaded on or before the wake edge must show what the core held,
  // and one whose address was taken after that edge must show the abort.
  // Reads that straddle the edge are not judged.
  task automatic wake_with_reads(input logic [31:0] abort_mask, input string what);
    logic [31:0] data;
    logic [1:0]  resp;
    logic [13:0] addr;
    int reads_before, reads_after, wrong_before, wrong_after;
    string first_before, first_after;
    bit wrong;
    real last_before, first_after_edge;
    reads_before = 0;
    reads_after = 0;
    wrong_before = 0;
    wrong_after = 0;
    wake_time = 0.0;
    last_before = 0.0;
    first_after_edge = 0.0;
    fork
      begin
        #200.0;
        standby_leave();
      end
      begin
        for (int index = 0; index < 16; index++) begin
          addr = index % 2 == 0 ? STATUS_ADDR : FFT_CYCLES_ADDR;
          axi_read(addr, data, resp);
          #2.0;
          if (resp !== OKAY)
            fail($sformatf("%s: read 0x%03h at the wake: response %0d", what, addr, resp));
          if (wake_time == 0.0 || read_data_edge <= wake_time) begin
            reads_before++;
            last_before = read_data_edge;
            wrong = addr == STATUS_ADDR ? data[2:0] !== held_status[2:0] : data !== held_results[FFT_CYCLES_INDEX];
            if (wrong && wrong_before == 0)
              first_before = $sformatf("0x%03h read 0x%08h with its data loaded %0.1f ns before the wake",
                                       addr, data, wake_time == 0.0 ? 0.0 : wake_time - read_data_edge);
            wrong_before += wrong;
          end else if (read_address_edge > wake_time) begin
            reads_after++;
            if (first_after_edge == 0.0)
              first_after_edge = read_address_edge;
            wrong = addr == STATUS_ADDR ? (data & abort_mask) !== 0 : data !== 0;
            if (wrong && wrong_after == 0)
              first_after = $sformatf("0x%03h read 0x%08h with its address taken %0.1f ns after the wake",
                                      addr, data, read_address_edge - wake_time);
            wrong_after += wrong;
          end
        end
      end
    join
    if (verbose)
      note($sformatf("%s: %0d reads judged before the wake, the last loaded %0.1f ns before it, %0d after, the first taken %0.1f ns after it",
                     what, reads_before, wake_time - last_before, reads_after, first_after_edge - wake_time));
    if (reads_before == 0 || reads_after == 0)
      fail($sformatf("%s: %0d reads before and %0d after the wake, the reads do not straddle it",
                     what, reads_before, reads_after));
    if (wrong_before > 0)
      fail($sformatf("%s: %0d of %0d reads before the wake differ from the held levels, first %s",
                     what, wrong_before, reads_before, first_before));
    if (wrong_after > 0)
      fail($sformatf("%s: %0d of %0d reads after the wake show no abort (STATUS mask 0x%0h and FFT_CYCLES must read 0), first %s",
                     what, wrong_after, reads_after, abort_mask, first_after));
  endtask

  // Exactly one point from a measurement with POINT_COUNT at its reset value
  task automatic check_single_point(input int base, input string what);
    if (point_real.size() != base + 1) begin
      fail($sformatf("%s: %0d points from a measurement of POINT_COUNT 1", what, point_real.size() - base));
      return;
    end
    if (!point_user[base][0] || !point_last[base])
      fail($sformatf("%s: the single point has tuser %0d, tlast %0d, expected first-point flag and tlast",
                     what, point_user[base], point_last[base]));
  endtask

  // cfg_rst_n in standby with points stored in the result FIFO and one open
  task automatic check_register_reset_in_measurement();
    string what = "register reset in standby during a measurement";
    string first;
    logic [31:0] status;
    int base, stored, wrong;
    real deadline;
    sink_hold = 1;
    base = point_real.size();
    start_measurement(40);
    deadline = $realtime + 50000.0;
    do begin
      #300.0;
      read_status(status);
    end while (status[24:16] < 2 && $realtime < deadline);
    #2000.0;
    standby_enter();
    read_status(held_status);
    read_sweep_results();
    stored = held_status[24:16];
    if (!held_status[MEASURE_BUSY] || !held_status[SWEEP_DONE] || stored < 2)
      fail($sformatf("%s: STATUS 0x%08h at standby entry, expected a running measurement, SWEEP_DONE and 2 or more results",
                     what, held_status));

    register_reset_in_standby(POINT_COUNT_ADDR, 3, 1, what);
    check_held_after_reset(what);
    reg_write(CONTROL_ADDR, NCO_RUN | TEST_PATTERN);
    wait_config_idle(20.0);
    read_expect(STATUS_ADDR, 32'h20, 32'h20, OKAY);
    standby_beats = 0;
    sink_hold = 0;
    #1000.0;
    if (standby_beats != 1)
      fail($sformatf("%s: %0d beats taken in standby after the reset, expected the held beat once", what, standby_beats));

    // abort on the wake edge
    wake_with_reads(32'h7, what);
    expect_sweep_results(0, what);

    // stored points leave, the open point and later ones never
    #(4.0 * 16.0 * 16.0 * smp_period);
    wrong = 0;
    first = "none";
    for (int index = base; index < point_real.size(); index++)
      if (point_user[index] != (index == base ? 1 : 0) || point_last[index] || index >= base + stored
          || point_time[index] > wake_time + 2000.0) begin
        if (wrong == 0)
          first = $sformatf("point %0d with tuser %0d, tlast %0d, %0.2f us after the wake", index - base + 1,
                            point_user[index], point_last[index], (point_time[index] - wake_time) / 1000.0);
        wrong++;
      end
    if (point_real.size() != base + stored || wrong > 0)
      fail($sformatf("%s: %0d points of the aborted measurement delivered, %0d were stored at the reset, %0d wrong, first %s",
                     what, point_real.size() - base, stored, wrong, first));
    read_status(status);
    if (status[2:0] !== 0) begin
      fail($sformatf("%s: STATUS 0x%08h %0.2f us after the wake, expected SWEEP_BUSY, MEASURE_BUSY and SWEEP_DONE 0",
                     what, status, ($realtime - wake_time) / 1000.0));

      // A lone register reset with the clock running ends what still runs,
      // so that the sweep case starts from an idle core.
      @(posedge cfg_clk);
      #2.0;
      cfg_rst_n = 0;
      repeat (3)
        @(posedge cfg_clk);
      #2.0;
      cfg_rst_n = 1;
      reg_write(CONTROL_ADDR, NCO_RUN | TEST_PATTERN);
      wait_config_idle(20.0);
      #2000.0;
    end

    // first command after the wake
    read_expect(POINT_COUNT_ADDR, 1, '1, OKAY);
    measurement_abort_allowed = 1;
    expected_point_count = 1;
    base = point_real.size();
    reg_write(COMMAND_ADDR, 2);
    wait_points(base + 1, 30.0, what);
    #(3.0 * 16.0 * 16.0 * smp_period);
    check_single_point(base, what);
    read_expect(STATUS_ADDR, 0, 32'h3, OKAY);
    read_expect(COMMAND_ADDR, 0, '1, OKAY);
  endtask

  // cfg_rst_n in standby during the transform of a sweep, with a measurement
  // requested after the reset and still pending at the wake
  task automatic check_register_reset_in_sweep();
    string what = "register reset in standby during a sweep";
    logic [31:0] status;
    int base;
    real latest;
    sweep_count++;
    reg_write(COMMAND_ADDR, 1);
    wait_status(SWEEP_BUSY, 1, 20.0, what);
    #150000.0;
    standby_enter();
    read_status(held_status);
    read_sweep_results();
    if (!held_status[SWEEP_BUSY] || held_status[MEASURE_BUSY])
      fail($sformatf("%s: STATUS 0x%08h at standby entry, expected a running sweep", what, held_status));

    register_reset_in_standby(SWEEP_CONFIG_ADDR, 5, 2, what);
    check_held_after_reset(what);
    reg_write(CONTROL_ADDR, NCO_RUN | TEST_PATTERN);
    wait_config_idle(20.0);
    expected_point_count = 1;
    base = point_real.size();
    reg_write(COMMAND_ADDR, 2);
    read_expect(COMMAND_ADDR, 2, '1, OKAY);
    read_expect(STATUS_ADDR, (held_status & 32'h7) | 32'h20, 32'h27, OKAY);

    // The measurement starts a few edges after the wake, so its point must
    // arrive within 16 words plus a margin of 8 words and 2 us.
    wake_with_reads(32'h5, what);
    expect_sweep_results(0, what);
    latest = wake_time + 24.0 * 16.0 * smp_period + 2000.0;
    wait_points(base + 1, 30.0, what);
    if (point_real.size() > base && point_time[base] > latest)
      fail($sformatf("%s: the measurement requested in standby gave its point %0.2f us after the wake, expected %0.2f us at most",
                     what, (point_time[base] - wake_time) / 1000.0, (latest - wake_time) / 1000.0));
    #(3.0 * 16.0 * 16.0 * smp_period);
    check_single_point(base, what);
    read_status(status);
    if (status[2:0] !== 0)
      fail($sformatf("%s: STATUS 0x%08h %0.2f us after the wake, expected SWEEP_BUSY, MEASURE_BUSY and SWEEP_DONE 0",
                     what, status, ($realtime - wake_time) / 1000.0));
    read_expect(COMMAND_ADDR, 0, '1, OKAY);
    expect_sweep_results(0, what);

    // the next sweep is whole
    run_sweep(400.0);
    read_expect(PEAK_BIN_ADDR, 0, '1, OKAY);
  endtask

  // cfg_rst_n falls in standby and is still low at the wake, with points
  // stored, one open and a sweep request pending. The reset stays low for
  // longer than a point after the wake, so a core that went on would write
  // one more. After it the stored points must have left and nothing else,
  // the request must be gone, and a new command must run once.
  localparam real RESET_AFTER_WAKE_US = 8.0;

  task automatic check_register_reset_over_wake();
    string what = "register reset held over the wake";
    string first;
    logic [31:0] status, data;
    logic [1:0]  write_resp, read_resp;
    int base, stored, wrong;
    real deadline, release_time;
    bit ready;
    sink_hold = 1;
    base = point_real.size();
    start_measurement(40);
    deadline = $realtime + 50000.0;
    do begin
      #300.0;
      read_status(status);
    end while (status[24:16] < 2 && $realtime < deadline);
    #2000.0;
    sweep_count++;
    reg_write(COMMAND_ADDR, 1);
    standby_enter();
    read_status(held_status);
    stored = held_status[24:16];
    if (!held_status[MEASURE_BUSY] || stored < 2)
      fail($sformatf("%s: STATUS 0x%08h at standby entry, expected a running measurement and 2 or more results",
                     what, held_status));
    read_expect(COMMAND_ADDR, 1, '1, OKAY);

    // reset from inside the standby to past the wake
    @(posedge cfg_clk);
    #2.0;
    cfg_rst_n = 0;
    #2000.0;
    standby_leave();
    sink_hold = 0;
    release_time = wake_time + RESET_AFTER_WAKE_US * 1000.0;
    while ($realtime < release_time) begin
      @(negedge cfg_clk);
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        fail($sformatf("%s: AXI4-Lite ready or valid high during cfg_rst_n after the wake", what));
        break;
      end
    end
    @(posedge cfg_clk);
    #2.0;
    cfg_rst_n = 1;

    // STATUS presented in the first cycle after the release
    fork
      begin
        for (int edge_index = 1; edge_index <= 3; edge_index++) begin
          @(posedge cfg_clk);
          #1.0;
          ready = s_axi_awready || s_axi_wready || s_axi_arready;
          if (edge_index < 3 && (ready || s_axi_bvalid || s_axi_rvalid))
            fail($sformatf("%s: AXI4-Lite ready or valid high on cfg_clk edge %0d after cfg_rst_n", what,
                           edge_index));
          else if (edge_index == 3 && !ready)
            fail($sformatf("%s: no AXI4-Lite ready from cfg_clk edge 3 after cfg_rst_n, with a read waiting",
                           what));
        end
      end
      axi_transfer(0, 0, 0, 0, 0, 0, 1, STATUS_ADDR, 0, 0, 0, write_resp, data, read_resp);
    join
    if (read_resp !== OKAY || (data & 32'h0000_0027) !== 0)
      fail($sformatf("%s: STATUS 0x%08h (response %0d) in the first cycle after cfg_rst_n, expected SWEEP_BUSY, MEASURE_BUSY, SWEEP_DONE and STANDBY 0",
                     what, data, read_resp));
    expect_sweep_results(0, what);

    // the stored points and no other
    wrong = 0;
    first = "none";
    for (int index = base; index < point_real.size(); index++)
      if (point_user[index] != (index == base ? 1 : 0) || point_last[index] || index >= base + stored
          || point_time[index] > wake_time + 2000.0) begin
        if (wrong == 0)
          first = $sformatf("point %0d with tuser %0d, tlast %0d, %0.2f us after the wake", index - base + 1,
                            point_user[index], point_last[index], (point_time[index] - wake_time) / 1000.0);
        wrong++;
      end
    if (point_real.size() != base + stored || wrong > 0)
      fail($sformatf("%s: %0d points of the aborted measurement delivered, %0d were stored, %0d wrong, first %s",
                     what, point_real.size() - base, stored, wrong, first));

    // the pending sweep was dropped, and a new command runs once
    expect_no_command(4.0, what);
    reg_write(CONTROL_ADDR, NCO_RUN | TEST_PATTERN);
    wait_config_idle(20.0);
    read_expect(POINT_COUNT_ADDR, 1, '1, OKAY);
    measurement_abort_allowed = 1;
    expected_point_count = 1;
    base = point_real.size();
    reg_write(COMMAND_ADDR, 2);
    wait_points(base + 1, 30.0, what);
    #(3.0 * 16.0 * 16.0 * smp_period);
    check_single_point(base, what);
    read_expect(STATUS_ADDR, 0, 32'h7, OKAY);
    read_expect(COMMAND_ADDR, 0, '1, OKAY);
    read_expect(FFT_CYCLES_ADDR, 0, '1, OKAY);
  endtask

  // Each word dropped by the core is passed to DROP_COUNT as a request level
  // that the core holds until the register domain acknowledges it, at least
  // two core_clk cycles because the register side samples it on cfg_clk.
  // Standby is entered at every core_clk offset over one word period after a
  // point leaves, so that some stop lands while the request for the next
  // dropped word is raised, and cfg_rst_n is pulsed with the gate closed.
  // Steps of one cycle are kept because the word's phase against core_clk
  // moves by a cycle from one trial to the next. The new counts may then
  // hold that one event and no more, and some offset must show it. The
  // measurement requested in standby starts on the first word after the
  // wake when it carries the gap flag, else on the second, so by the middle
  // of its point DROP_COUNT has grown by the words before it.
  localparam int IN_FLIGHT_OFFSETS = 22;  // one word at R = 16 and 60 MHz is 21.3 cycles

  task automatic check_word_count_in_flight();
    string what = "word count in flight at standby";
    longint drops, gaps, drops_open, before_point;
    int base, counted, dropped_before;
    real deadline;
    bit in_flight;
    counted = 0;
    in_flight = 0;
    before_point = -1;
    expected_point_count = 1;
    base = point_real.size();
    reg_write(COMMAND_ADDR, 2);
    for (int offset = 0; offset <= IN_FLIGHT_OFFSETS; offset++) begin
      deadline = $realtime + 20000.0;
      while (point_real.size() == base && $realtime < deadline)
        @(posedge core_clk);
      if (point_real.size() == base) begin
        fail($sformatf("%s: no point from the measurement requested before the stop %0d cycles after a point", what,
                       offset));
        break;
      end

      // words dropped between the wake and the point
      if (before_point >= 0) begin
        dropped_before = point_user[base][1] ? 0 : 1;
        if (drops_open - before_point < dropped_before
            || drops_open - before_point > dropped_before + (in_flight ? 0 : 1))
          fail($sformatf("%s: DROP_COUNT grew by %0d from the wake to the point after a stop %0d cycles after a point (tuser %0d, %0s in flight), expected %0d%s",
                         what, drops_open - before_point, offset - 1, point_user[base],
                         in_flight ? "a count" : "no count", dropped_before, in_flight ? "" : " or one more"));
      end
      if (offset == IN_FLIGHT_OFFSETS)
        break;

      // stop, reset and the new counts
      repeat (offset)
        @(posedge core_clk);
      standby_enter();
      @(posedge cfg_clk);
      #2.0;
      cfg_rst_n = 0;
      repeat (3)
        @(posedge cfg_clk);
      #2.0;
      cfg_rst_n = 1;
      read_counter(DROP_COUNT_ADDR, drops);
      read_counter(GAP_COUNT_ADDR, gaps);

      reg_write(CONTROL_ADDR, NCO_RUN | TEST_PATTERN);
      wait_config_idle(20.0);
      read_counter(DROP_COUNT_ADDR, before_point);
      if (verbose)
        note($sformatf("%s: standby %0d cycles after a point, DROP_COUNT %0d then %0d, GAP_COUNT %0d after the reset",
                       what, offset, drops, before_point, gaps));
      if (drops > 1 || gaps > 1 || before_point > 1 || before_point < drops)
        fail($sformatf("%s: DROP_COUNT %0d then %0d and GAP_COUNT %0d after cfg_rst_n in standby entered %0d cycles after a point, expected 1 at most",
                       what, drops, before_point, gaps, offset));
      in_flight = before_point == 1;
      counted += in_flight;

      // next point requested in standby
      base = point_real.size();
      reg_write(COMMAND_ADDR, 2);
      standby_leave();
      #1000.0;
      read_counter(DROP_COUNT_ADDR, drops_open);
    end
    note($sformatf("%s: %0d of %0d offsets stopped the core with a drop count in flight", what, counted,
                   IN_FLIGHT_OFFSETS));
    if (counted == 0)
      fail($sformatf("%s: none of %0d offsets gave a count in flight, counted once after the reset", what,
                     IN_FLIGHT_OFFSETS));
  endtask

  // Short standby pulses in a running measurement, each 18 words plus
  // 12.7 ns after the one before, so that over 24 pulses the request meets
  // every phase of the word period. In one or two of them a word enters the
  // FIFO after the core has stopped, and the gap word written after the wake
  // reaches the core right behind it. The gap word must still restart its
  // point, so every point holds 16 consecutive sequence numbers (the pattern
  // check of each point), and each pulse gives one gap word and one
  // restarted point.
  localparam int PULSES        = 24;
  localparam int PULSE_CYCLES  = 20;
  localparam int PULSE_SPACING = 385;  // core_clk cycles from one rise to the next

  task automatic check_standby_pulses();
    string what = "standby pulses in a measurement";
    longint gaps;
    int base, done, restarted;
    reg_write(GAP_COUNT_ADDR, 0);
    base = point_real.size();
    done = measurements_completed;
    start_measurement(28);
    wait_points(base + 2, 40.0, what);
    for (int pulse = 0; pulse < PULSES; pulse++) begin
      standby_enter();
      repeat (PULSE_CYCLES - STANDBY_EDGE - 1)
        @(posedge core_clk);
      standby_leave();
      repeat (PULSE_SPACING - PULSE_CYCLES - STANDBY_EDGE - 1)
        @(posedge core_clk);
    end
    if (measurements_completed != done)
      fail($sformatf("%s: the measurement ended before the last pulse", what));
    wait_measurements(done + 1, 100.0, what);
    restarted = 0;
    for (int index = base; index < point_real.size(); index++)
      restarted += point_user[index][1];
    read_counter(GAP_COUNT_ADDR, gaps);
    if (restarted != PULSES || gaps != PULSES)
      fail($sformatf("%s: %0d restarted points and GAP_COUNT %0d after %0d pulses, expected one of each per pulse",
                     what, restarted, gaps, PULSES));
  endtask

  task automatic test_standby();
    int base, done;
    longint gaps;
    real deadline;
    watchdog_us = 2500.0;
    start_run(1);
    reg_write(CONTROL_ADDR, NCO_RUN | TEST_PATTERN);
    wait_config_idle(20.0);
    set_samples(4);
    pattern_expected = 1;
    drops_within_forbidden = 1;
    #5000.0;

    // requests made during standby: a sweep, and a measurement written twice
    standby_enter();
    read_expect(STATUS_ADDR, 32'h20, 32'h20, OKAY);
    reg_write(LOOP_KP_ADDR, 32'h55);
    read_expect(LOOP_KP_ADDR, 32'h55, '1, OKAY);
    expected_point_count = 2;
    reg_write(POINT_COUNT_ADDR, 2);
    sweep_count++;
    reg_write(COMMAND_ADDR, 2);
    reg_write(COMMAND_ADDR, 1);
    reg_write(COMMAND_ADDR, 2);
    reg_write(COMMAND_ADDR, 1);
    read_expect(COMMAND_ADDR, 3, '1, OKAY);
    read_expect(STATUS_ADDR, 0, 32'h3, OKAY);
    write_expect(POINT_COUNT_ADDR, 5, 4'hF, SLVERR);
    read_expect(TWIDDLE_BASE, 0, '1, SLVERR);
    #5000.0;
    standby_leave();
    read_expect(STATUS_ADDR, 32'h1, 32'h23, OKAY);
    wait_sweep(400.0);

    // a second sweep would run before the measurement and delay it by a frame
    wait_measurements(1, 40.0, "measurement requested in standby, after one sweep");
    base = point_real.size();
    #(3.0 * 16.0 * 16.0 * smp_period);
    if (point_real.size() != base || measurements_completed != 1)
      fail($sformatf("%0d measurements from one request written twice in standby", measurements_completed));
    read_expect(COMMAND_ADDR, 0, '1, OKAY);
    read_expect(POINT_COUNT_ADDR, 2, '1, OKAY);

    // standby in the middle of a capture frame
    reg_write(GAP_COUNT_ADDR, 0);
    sweep_count++;
    reg_write(COMMAND_ADDR, 1);
    #60000.0;
    read_expect(STATUS_ADDR, 32'h1, 32'h1, OKAY);
    standby_enter();
    #10000.0;
    standby_leave();
    wait_sweep(400.0);
    #6000.0;
    read_counter(GAP_COUNT_ADDR, gaps);
    if (gaps != 3)
      fail($sformatf("GAP_COUNT %0d after a sweep with standby in its frame, expected 3 (hold, standby, seed)",
                     gaps));

    // standby in the middle of a point
    reg_write(GAP_COUNT_ADDR, 0);
    set_samples(6);
    base = point_real.size();
    done = measurements_completed;
    start_measurement(6);
    wait_points(base + 2, 100.0, "measurement before standby");
    #8000.0;
    standby_enter();
    #10000.0;
    standby_leave();
    wait_measurements(done + 1, 200.0, "measurement with standby in a point");
    read_counter(GAP_COUNT_ADDR, gaps);
    if (gaps != 1)
      fail($sformatf("GAP_COUNT %0d after standby in a point, expected 1", gaps));
    for (int index = base, restarted = 0; index < point_real.size(); index++) begin
      restarted += point_user[index][1];
      if (index == point_real.size() - 1 && restarted != 1)
        fail($sformatf("%0d restarted points in the measurement with standby, expected 1", restarted));
    end

    // a beat held at standby entry completes once while the gate is closed
    set_samples(4);
    base = point_real.size();
    done = measurements_completed;
    sink_hold = 1;
    start_measurement(2);
    deadline = $realtime + 100000.0;
    while (!m_axis_tvalid && $realtime < deadline)
      @(negedge core_clk);
    if (!m_axis_tvalid)
      fail("no beat presented with tready low");
    #2000.0;
    standby_enter();
    standby_beats = 0;
    #1000.0;
    sink_hold = 0;
    #3000.0;
    if (standby_beats != 1)
      fail($sformatf("%0d beats taken while the root gate was closed, expected exactly 1", standby_beats));
    if (m_axis_tvalid)
      fail("m_axis_tvalid high in standby after the held beat was taken");
    standby_leave();
    wait_measurements(done + 1, 100.0, "measurement with a beat held over standby");

    // register reset inside standby
    check_register_reset_in_measurement();
    check_register_reset_in_sweep();
    check_register_reset_over_wake();
    check_word_count_in_flight();
    check_standby_pulses();
  endtask

  task automatic test_backpressure();
    logic [31:0] status, value;
    int results, first_index, carry;
    real deadline;
    watchdog_us = 2500.0;
    start_run(1);
    reg_write(CONTROL_ADDR, NCO_RUN | TEST_PATTERN);
    wait_config_idle(20.0);
    set_samples(4);
    pattern_expected = 1;
    drops_within_forbidden = 0;
    sink_hold = 1;
    #3000.0;
    reg_write(DROP_COUNT_ADDR, 0);
    start_measurement(266);

    // first DROP_COUNT read while the second point is open
    deadline = $realtime + 50000.0;
    do begin
      #300.0;
      read_status(status);
    end while (status[24:16] == 0 && $realtime < deadline);
    first_index = int'(status[24:16]) - 1;
    reg_read(DROP_COUNT_ADDR, value);
    audit_point.push_back(first_index);
    audit_value.push_back(longint'(value));
    audit_done.push_back($realtime);
    audit_sweeps.push_back(sweep_count);
    audit_safe.push_back(1);

    // fill the result FIFO
    deadline = $realtime + 1400000.0;
    do begin
      #5000.0;
      read_status(status);
      if (status[24:16] > 256)
        fail($sformatf("STATUS.RESULTS %0d, the result FIFO holds 256 points", status[24:16]));
    end while (status[24:16] < 256 && $realtime < deadline);
    if (status[24:16] != 256)
      fail($sformatf("STATUS.RESULTS %0d with tready low, expected 256", status[24:16]));
    #(10.0 * 16.0 * 16.0 * smp_period);
    read_expect(STATUS_ADDR, {7'd0, 9'd256, 16'h2}, {7'd0, 9'h1FF, 16'h2}, OKAY);
    reg_read(DROP_COUNT_ADDR, value);
    if (longint'(value) <= audit_value[0])
      fail("DROP_COUNT did not grow while the result FIFO was full");

    // drain
    audit_target = 263;
    sink_hold = 0;
    wait_measurements(1, 300.0, "measurement after the result FIFO drained");
    #2000.0;
    read_expect(STATUS_ADDR, 0, {7'd0, 9'h1FF, 16'h3}, OKAY);
    if (point_real.size() != 266)
      fail($sformatf("%0d points delivered, expected 266", point_real.size()));
    check_audits();
    if (audit_pairs_checked == 0)
      fail("no DROP_COUNT pair spans the full result FIFO");
    check_stored_flags();
    if ($value$plusargs("sequence_carry=%d", carry) && carry == 1)
      check_sequence_carry();
  endtask

  // Test Q is bits 29-15 of the sequence number, so its first step comes
  // 32,768 settled words after the last front-end clear, 8.7 ms at R = 16.
  // The case runs only with +sequence_carry=1, because it adds about 30 s of
  // simulator CPU. Points past the carry must also meet the sequence bound
  // of every test-pattern point.
  localparam int SEQUENCE_CARRY = 32768;

  task automatic check_sequence_carry();
    real target;
    int done, base;
    target = epoch_restart_time + (SEQUENCE_CARRY + 40.0) * 16.0 * smp_period;
    watchdog_us = target / 1000.0 + 200.0;
    #(target - $realtime);
    done = measurements_completed;
    base = point_real.size();
    start_measurement(4);
    wait_measurements(done + 1, 50.0, "measurement past the sequence carry");
    for (int index = base; index < point_real.size(); index++) begin
      if (verbose)
        note($sformatf("point %0d past the sequence carry starts at %0d", index, point_sequence[index]));
      if (point_sequence[index] < SEQUENCE_CARRY)
        fail($sformatf("point %0d past the sequence carry: sequence starts at %0d, expected %0d or more",
                       index, point_sequence[index], SEQUENCE_CARRY));
    end
  endtask

  // Two measurements of 3 points wait in the result FIFO with tready low, and
  // a short fall of ctl_smp_valid restarts the second point of the second
  // one. Each beat must leave with the tuser and tlast of its own point.
  task automatic check_stored_flags();
    logic [31:0] status, command;
    real window, deadline;
    int base, done;
    sink_hold = 1;
    drops_within_forbidden = 1;
    base = point_real.size();
    done = measurements_completed;
    start_measurement(3);
    deadline = $realtime + 20000.0;
    do begin
      read_status(status);
      reg_read(COMMAND_ADDR, command);
    end while (!(status[MEASURE_BUSY] && !command[1]) && $realtime < deadline);
    if (!status[MEASURE_BUSY] || command[1])
      fail("first measurement of the stored pair not taken");
    reg_write(COMMAND_ADDR, 2);

    deadline = $realtime + 60000.0;
    do
      read_status(status);
    while (status[24:16] < 4 && $realtime < deadline);
    if (status[24:16] != 4)
      fail($sformatf("STATUS.RESULTS %0d while the second measurement's second point is open, expected 4",
                     status[24:16]));
    valid_drop(40, window);
    deadline = $realtime + 60000.0;
    do begin
      #1000.0;
      read_status(status);
    end while (status[24:16] < 6 && $realtime < deadline);
    if (status[24:16] != 6 || point_real.size() != base)
      fail($sformatf("STATUS.RESULTS %0d with tready low, %0d points taken, expected 6 stored",
                     status[24:16], point_real.size() - base));

    sink_hold = 0;
    wait_measurements(done + 2, 50.0, "stored pair of measurements");
    for (int index = base; index < base + 6 && index < point_real.size(); index++) begin
      if (point_user[index] != ((index - base) % 3 == 0 ? 1 : (index == base + 4 ? 2 : 0))
          || point_last[index] != ((index - base) % 3 == 2))
        fail($sformatf("stored point %0d of 6: tuser %0d, tlast %0d", index - base + 1, point_user[index],
                       point_last[index]));
    end
  endtask

  // Two standby entries in one sweep, each cutting the edge after a memory
  // access. The first comes half way through the transform, where the FFT
  // uses its banks on nearly every edge. FFT_CYCLES counts edges with the
  // gate open, so it must equal that of the sweep before. The second comes
  // in the power pass, which reads one bin per edge from the bank of the
  // bin's address parity, so a bank is often left whose next edge makes no
  // access, and its gate must still pass that edge after the wake. The
  // frame is complete before either, so the sweep must end well within a
  // frame of the last wake.
  localparam real TRANSFORM_STANDBY_US  = 152.0;  // after SWEEP_BUSY is seen
  localparam real POWER_PASS_STANDBY_US = 17.5;   // after the first wake
  localparam real SWEEP_REST_US         = 60.0;

  localparam int TWIDDLE_PROBE = 5;

  task automatic standby_in_sweep(input string what, input bit probe_windows);
    logic [31:0] status;
    real entered;
    standby_enter();
    entered = $realtime;
    read_status(status);
    if (!status[SWEEP_BUSY])
      fail($sformatf("%s: STATUS 0x%08h at standby entry, expected a running sweep", what, status));

    // table windows stay closed while the root gate is
    if (probe_windows) begin
      write_expect(TWIDDLE_BASE + 14'(TWIDDLE_PROBE * 4), ~twiddle_words[TWIDDLE_PROBE], 4'hF, SLVERR);
      read_expect(SPECTRUM_BASE, 0, '1, SLVERR);
      if (!ctl_standby_ack)
        fail($sformatf("%s: standby ended before the table accesses were answered", what));
    end
    #(2000.0 - ($realtime - entered));
    standby_leave();
  endtask

  task automatic sweep_with_transform_standby();
    string what = "sweep with standby in its transform and power pass";
    logic [31:0] length_before, length;
    reg_read(FFT_CYCLES_ADDR, length_before);
    sweep_count++;
    reg_write(COMMAND_ADDR, 1);
    wait_status(SWEEP_BUSY, 1, 20.0, what);
    #(TRANSFORM_STANDBY_US * 1000.0);
    standby_in_sweep(what, 1);
    #(POWER_PASS_STANDBY_US * 1000.0 - ($realtime - wake_time));
    standby_in_sweep(what, 0);
    wait_sweep(400.0);
    read_expect(TWIDDLE_BASE + 14'(TWIDDLE_PROBE * 4), twiddle_words[TWIDDLE_PROBE], '1, OKAY);
    if (verbose)
      note($sformatf("%s: sweep seen to end %0.1f us after the last wake", what, ($realtime - wake_time) / 1000.0));
    if ($realtime - wake_time > SWEEP_REST_US * 1000.0)
      fail($sformatf("%s: the sweep ended %0.1f us after the last wake, expected under %0.0f us with the frame already captured",
                     what, ($realtime - wake_time) / 1000.0, SWEEP_REST_US));
    reg_read(FFT_CYCLES_ADDR, length);
    if (length !== length_before)
      fail($sformatf("%s: FFT_CYCLES %0d, the sweep before gave %0d (only edges with the gate open count)",
                     what, length, length_before));
  endtask

  // A tone REFERENCE_BIN bins from NCO_FREQ at R = 16 on the reference
  // channel, test pattern off, transformed from u_capture_ref. The DFT of a
  // tone on an exact bin, divided by 512, holds its complex amplitude in that
  // bin and nothing elsewhere. The mixer's baseband amplitude is
  // A x 32767 / 8192 and the CIC scales it by its droop at the bin, so the
  // peak power is known within the rounding, and every other bin holds a few
  // LSB of rounding (2 seen against the limit of about 250).
  localparam int  REFERENCE_BIN       = -23;
  localparam real REFERENCE_TOLERANCE = 0.01;
  localparam real REFERENCE_LEAKAGE   = 1.0e-6;

  task automatic reference_channel_sweep();
    string what = "sweep of the reference channel";
    real angle, droop, amplitude, expected, worst;
    int peak, worst_bin;
    logic [31:0] seed;
    peak = (REFERENCE_BIN + SPECTRUM_BINS) % SPECTRUM_BINS;
    angle = 3.141592653589793 * REFERENCE_BIN / SPECTRUM_BINS;
    droop = ($sin(angle) / (16.0 * $sin(angle / 16.0))) ** 3;
    amplitude = TRACK_AMPLITUDE * 32767.0 / 8192.0 * droop;
    expected = amplitude * amplitude;
    reg_write(SWEEP_CONFIG_ADDR, 32'h002);
    run_sweep(400.0);
    read_expect(PEAK_BIN_ADDR, peak, '1, OKAY);
    seed = TRACK_NCO_FREQ + 32'(REFERENCE_BIN * 524288);
    read_expect(SEED_ADDR, seed, '1, OKAY);
    check_spectrum_window(2, 32'h8143);
    if (real'(window_power[peak]) < (1.0 - REFERENCE_TOLERANCE) * expected
        || real'(window_power[peak]) > (1.0 + REFERENCE_TOLERANCE) * expected)
      fail($sformatf("%s: bin %0d holds %0d, expected %0.0f within %0.0f%%", what, peak, window_power[peak],
                     expected, 100.0 * REFERENCE_TOLERANCE));
    worst = 0.0;
    worst_bin = 0;
    for (int index = 0; index < SPECTRUM_BINS; index++)
      if (index != peak && real'(window_power[index]) > worst) begin
        worst = real'(window_power[index]);
        worst_bin = index;
      end
    if (verbose)
      note($sformatf("%s: bin %0d holds %0d against %0.0f, largest other bin %0d holds %0.0f", what, peak,
                     window_power[peak], expected, worst_bin, worst));
    if (worst > REFERENCE_LEAKAGE * expected)
      fail($sformatf("%s: bin %0d holds %0.0f, more than %0.0e of the tone's power in bin %0d", what, worst_bin,
                     worst, REFERENCE_LEAKAGE, peak));
  endtask

  task automatic test_workload();
    int base, expected_gaps;
    longint gaps;
    watchdog_us = 4000.0;
    start_run(1);
    set_tone(1, TRACK_AMPLITUDE, longint'(TRACK_NCO_FREQ) + longint'(REFERENCE_BIN) * 524288, 0.37);
    set_tone(0, 0.75 * TRACK_AMPLITUDE, longint'(TRACK_NCO_FREQ) + 3000, 0.81);
    configure_tracking(16, NCO_RUN | LOOP_ENABLE);
    set_samples(4);
    pattern_expected = 1;
    drops_within_forbidden = 1;
    audit_every_point = 1;
    sink_ready_percent = 70;
    #5000.0;
    reg_write(GAP_COUNT_ADDR, 0);
    reg_write(DROP_COUNT_ADDR, 0);
    expected_gaps = 0;

    // sweep of the reference channel, then two measurements back to back
    // with a band change
    note("workload: sweep of the reference channel, two measurements and a band change of 15 us");
    reference_channel_sweep();
    expected_gaps += 2;
    reg_write(CONTROL_ADDR, NCO_RUN | LOOP_ENABLE | TEST_PATTERN);
    reg_write(SWEEP_CONFIG_ADDR, 32'h102);
    wait_config_idle(20.0);
    #2000.0;
    start_measurement(30);
    wait_points(2, 50.0, "first measurement");
    reg_write(COMMAND_ADDR, 2);
    wait_points(12, 100.0, "first measurement");
    band_change(15.0, 1, 0.0, 16);
    expected_gaps += 1;
    wait_measurements(2, 600.0, "two measurements");

    // sweep with standby in its capture frame
    note("workload: sweep with standby in its frame");
    sweep_count++;
    reg_write(COMMAND_ADDR, 1);
    #50000.0;
    standby_enter();
    #10000.0;
    standby_leave();
    wait_sweep(400.0);
    check_ramp_spectrum("sweep with standby");
    expected_gaps += 3;

    // measurement with standby in a point, and the sink stalled for 40 us
    note("workload: measurement with standby and a stalled sink");
    base = point_real.size();
    start_measurement(30);
    wait_points(base + 10, 100.0, "third measurement");
    #2000.0;
    standby_enter();
    #10000.0;
    standby_leave();
    expected_gaps += 1;
    wait_points(base + 14, 100.0, "third measurement");
    sink_hold = 1;
    #40000.0;
    sink_hold = 0;
    wait_measurements(3, 300.0, "third measurement");

    // the full 200 us stop, then a sweep with standby in its transform and
    // in its power pass
    note("workload: band change of 200 us, then a sweep with two standby entries");
    band_change(200.0, 3, 0.0, 16);
    expected_gaps += 1;
    #5000.0;
    sweep_with_transform_standby();
    check_ramp_spectrum("sweep with standby in its transform and power pass");
    expected_gaps += 4;

    // measurement with two band changes
    note("workload: measurement with two band changes");
    base = point_real.size();
    start_measurement(40);
    wait_points(base + 8, 100.0, "fourth measurement");
    band_change(10.0, 100, 0.0, 16);
    wait_points(base + 20, 100.0, "fourth measurement");
    band_change(10.0, 0, 0.0, 16);
    expected_gaps += 2;
    wait_measurements(4, 400.0, "fourth measurement");
    #3000.0;

    read_counter(GAP_COUNT_ADDR, gaps);
    if (gaps != expected_gaps)
      fail($sformatf("GAP_COUNT %0d, expected %0d (2 per sweep, 1 per standby and band change)",
                     gaps, expected_gaps));
    if (restarted_points != 4)
      fail($sformatf("%0d restarted points, expected 4 (2 band changes and 1 standby in points, 1 band change)",
                     restarted_points));
    check_audits();
    if (audit_pairs_checked < 100)
      fail($sformatf("only %0d DROP_COUNT pairs could be checked", audit_pairs_checked));
    if (fft_cycles_max == 0 || core_stop_max == 0 || smp_restart_max == 0)
      fail("a workload figure was not measured");
    $display("FIGURE fft_cycles %0d", fft_cycles_max);
    $display("FIGURE core_stop_cycles %0d", core_stop_max);
    $display("FIGURE smp_restart_cycles %0d", smp_restart_max);
  endtask

  // STANDBY AT THE END OF A POINT
  // Standby is requested once for each offset from 2 to 49 core_clk cycles
  // before the last beat of a point is due, and held for 2 us. No port shows
  // when a word reaches the core, so the beat is the reference. A point's last
  // word is written at most 30 cycles before that beat (Tahr-TRK
  // specification, "Sample word"), so the stops range from after the core has
  // taken the last word to before it is written, over two word periods of
  // 21.3 cycles. The hold is 7.5 word periods, which brings the first word
  // after the wake close behind it for some of these stops. That gap word
  // must still start the next point, so every standby gives one gap word and
  // one point flagged in tuser[1], and no word is dropped.
  localparam int  END_STANDBY_FIRST  = 2;
  localparam int  END_STANDBY_LAST   = 49;
  localparam real END_STANDBY_NS     = 2000.0;
  localparam int  END_STANDBY_POINTS = 400;

  real standby_request_time = 0.0;

  always @(posedge ctl_standby_req) standby_request_time = $realtime;

  // A point whose last word is number s of the sequence leaves its last beat
  // at C + s x 16 x T(smp_clk). C is the earliest such origin of three points
  // before the first standby, and later beats are predicted from the
  // sequence numbers, so every offset is aimed alike.
  task automatic test_standby_points();
    string what = "standby at the end of a point";
    real word_ns, origin, beat_origin, beat_due, request_at, held;
    int base, first, flagged, misses, entries;
    longint drops, drops_before, gaps, jump;
    logic [31:0] status;
    // The run follows another test, so the watchdog counts from here.
    watchdog_us = $realtime / 1000.0 + 1500.0;
    start_run(1);
    clear_point_log();
    reg_write(CONTROL_ADDR, NCO_RUN | TEST_PATTERN);
    wait_config_idle(20.0);
    set_samples(4);
    pattern_expected = 1;
    drops_within_forbidden = 1;
    word_ns = 16.0 * smp_period;
    #5000.0;

    // long measurement, counters cleared in its second point
    start_measurement(END_STANDBY_POINTS);
    wait_points(1, 30.0, what);
    reg_write(DROP_COUNT_ADDR, 0);
    reg_write(GAP_COUNT_ADDR, 0);
    wait_points(4, 30.0, what);
    if (point_real.size() < 4)
      return;

    // word timing
    beat_origin = 0.0;
    for (int index = 1; index <= 3; index++) begin
      if (point_sequence[index] < 0) begin
        fail($sformatf("%s: point %0d holds no run of sequence numbers to time the words", what, index));
        return;
      end
      origin = point_time[index] - real'(point_sequence[index] + 15) * word_ns;
      if (index == 1 || origin < beat_origin)
        beat_origin = origin;
    end
    note($sformatf("%s: word period %0.3f ns, beat origin %0.3f ns, standby %0d to %0d cycles before a last beat",
                   what, word_ns, beat_origin, END_STANDBY_FIRST, END_STANDBY_LAST));

    // one standby per offset, aimed at the point after the base point
    base = point_real.size() - 1;
    misses = 0;
    entries = 0;
    for (int offset = END_STANDBY_FIRST; offset <= END_STANDBY_LAST; offset++) begin
      if (point_sequence[base] < 0) begin
        fail($sformatf("%s: point %0d holds no run of sequence numbers to aim the standby at offset %0d",
                       what, base, offset));
        break;
      end
      read_counter(DROP_COUNT_ADDR, drops_before);
      beat_due = beat_origin + real'(point_sequence[base] + 31) * word_ns;
      request_at = beat_due - offset * core_period;
      if (request_at - core_period < $realtime) begin
        fail($sformatf("%s: offset %0d is already past when its point is known", what, offset));
        break;
      end
      #(request_at - core_period - $realtime);
      standby_enter();
      entries++;
      held = $realtime - standby_request_time;
      #(END_STANDBY_NS - held);
      standby_leave();

      // The first point that starts after the wake. Points whose words all
      // came before the stop leave within 30 cycles of the wake.
      first = -1;
      while (first < 0 && $realtime < wake_time + 20000.0) begin
        @(negedge core_clk);
        for (int index = point_real.size() - 1; index > base && first < 0; index--)
          if (point_time[index] > wake_time + 1000.0 && point_time[index - 1] <= wake_time + 1000.0)
            first = index;
      end
      if (first < 0) begin
        fail($sformatf("%s: no point within 20 us of the wake after standby at offset %0d", what, offset));
        break;
      end
      read_counter(DROP_COUNT_ADDR, drops);
      jump = point_sequence[first] < 0 || point_sequence[first - 1] < 0 ? -1
             : point_sequence[first] - point_sequence[first - 1] - 16;
      if (verbose)
        note($sformatf("%s: offset %0d, request %0.1f ns before the beat, %0d points since, tuser %0d, %0d words skipped, DROP_COUNT +%0d",
                       what, offset, beat_due - standby_request_time, first - base, point_user[first], jump,
                       drops - drops_before));
      if (!point_user[first][1] || drops != drops_before) begin
        misses++;
        fail($sformatf("%s: standby %0d cycles before the last beat of a point, the first point after the wake has tuser %0d and starts %0d words after the point before, DROP_COUNT +%0d",
                       what, offset, point_user[first], jump, drops - drops_before));
      end
      base = first;
    end

    // totals, read while the measurement still runs
    #2000.0;
    read_counter(DROP_COUNT_ADDR, drops);
    read_counter(GAP_COUNT_ADDR, gaps);
    read_status(status);
    if (!status[MEASURE_BUSY])
      fail($sformatf("%s: the measurement of %0d points ended before the counters were read (STATUS 0x%08h)",
                     what, END_STANDBY_POINTS, status));
    flagged = 0;
    for (int index = 1; index < point_real.size(); index++)
      flagged += point_user[index][1];
    note($sformatf("%s: %0d standby entries, GAP_COUNT %0d, %0d points flagged in tuser[1], DROP_COUNT %0d, %0d offsets missed",
                   what, entries, gaps, flagged, drops, misses));
    if (entries != END_STANDBY_LAST - END_STANDBY_FIRST + 1)
      fail($sformatf("%s: %0d standby entries made, expected %0d", what, entries,
                     END_STANDBY_LAST - END_STANDBY_FIRST + 1));
    if (drops != 0)
      fail($sformatf("%s: DROP_COUNT %0d after %0d standby entries in a measurement, expected 0", what, drops,
                     entries));
    if (gaps != entries || flagged != entries)
      fail($sformatf("%s: GAP_COUNT %0d and %0d points flagged in tuser[1] after %0d standby entries, expected %0d of each",
                     what, gaps, flagged, entries, entries));
  endtask

  // SWEEP RESULTS OVER A SWEEP
  // The results of the last sweep must read unchanged until the next sweep
  // ends, also through a core reset that cuts that sweep short. The second
  // sweep differs from the first in every result that the input can move.
  // BAND_POWER_HI stays 0 because no band of these frames reaches 2^32,
  // SIGNAL_POWER_HI stays 0 because Ps is positive in both, and FFT_CYCLES is
  // set by the schedule alone.
  localparam bit  RESULT_CAN_CHANGE [9] = '{1, 1, 1, 0, 1, 1, 0, 1, 0};
  localparam real RESULT_READ_LIMIT_US  = 400.0;

  // The core reset of the third sweep comes this long before the end seen in
  // the second. That places it in the power pass, which takes one bin per
  // edge (6.4 us) and is followed by the band pass, the seed handshake and
  // the fall of SWEEP_BUSY. The end is known within one round of reads,
  // about 1.3 us.
  localparam real RESET_BEFORE_END_US = 3.5;

  function automatic string result_name(input int index);
    case (index)
      0:       return "PEAK_BIN";
      1:       return "PEAK_POWER";
      2:       return "BAND_POWER_LO";
      3:       return "BAND_POWER_HI";
      4:       return "NOISE_POWER";
      5:       return "SIGNAL_POWER_LO";
      6:       return "SIGNAL_POWER_HI";
      7:       return "SEED";
      default: return "FFT_CYCLES";
    endcase
  endfunction

  task automatic test_sweep_results();
    string what = "sweep results";
    logic [31:0] first_results [9];
    logic [31:0] second_results [9];
    logic [31:0] seen [9];
    logic [31:0] first_wrong [9];
    logic [31:0] window_before [SPECTRUM_BINS];
    logic [31:0] status, value;
    real read_time [9];
    real wrong_time [9];
    int wrong_reads [9];
    int rounds, changed_bins;
    real command_done, last_busy, end_seen, sweep_length, reset_at;
    bit done_before;
    // The run follows another test, so the watchdog counts from here.
    watchdog_us = $realtime / 1000.0 + 1500.0;
    start_run(1);
    clear_point_log();

    // first sweep: the sequence ramp on the test channel
    reg_write(CONTROL_ADDR, NCO_RUN | TEST_PATTERN);
    reg_write(NCO_FREQ_ADDR, 32'h1000_0000);
    reg_write(SWEEP_CONFIG_ADDR, 32'h102);
    reg_write(NOISE_RECIP_ADDR, 32'h8143);
    wait_config_idle(20.0);
    #5000.0;
    run_sweep(400.0);
    check_ramp_spectrum("first sweep");
    check_spectrum_window(2, 32'h8143);
    foreach (SWEEP_RESULT_ADDR[index])
      reg_read(SWEEP_RESULT_ADDR[index], first_results[index]);

    // second sweep: a tone TRACK_BIN bins from another NCO_FREQ at R = 20,
    // with a wider band
    set_tracking_tone(20);
    configure_tracking(20, NCO_RUN);
    reg_write(SWEEP_CONFIG_ADDR, 32'h105);
    reg_write(NOISE_RECIP_ADDR, round_real(16777216.0 / 501.0));
    wait_config_idle(20.0);
    #10000.0;
    sweep_count++;
    reg_write(COMMAND_ADDR, 1);
    command_done = $realtime;
    wait_status(SWEEP_BUSY, 1, 20.0, "second sweep");

    // every result over and over, judged when STATUS after them still shows
    // the sweep running
    foreach (wrong_reads[index])
      wrong_reads[index] = 0;
    rounds = 0;
    last_busy = $realtime;
    do begin
      foreach (SWEEP_RESULT_ADDR[index]) begin
        reg_read(SWEEP_RESULT_ADDR[index], seen[index]);
        read_time[index] = $realtime;
      end
      read_status(status);
      if (status[SWEEP_BUSY]) begin
        rounds++;
        last_busy = $realtime;
        foreach (seen[index])
          if (seen[index] !== first_results[index]) begin
            if (wrong_reads[index] == 0) begin
              first_wrong[index] = seen[index];
              wrong_time[index] = read_time[index];
            end
            wrong_reads[index]++;
          end
      end
    end while (status[SWEEP_BUSY] && $realtime < command_done + RESULT_READ_LIMIT_US * 1000.0);
    end_seen = $realtime;
    if (status[SWEEP_BUSY]) begin
      fail($sformatf("%s: second sweep still running after %0.0f us", what, RESULT_READ_LIMIT_US));
      return;
    end
    if (!status[SWEEP_DONE])
      fail($sformatf("%s: second sweep ended without SWEEP_DONE (STATUS 0x%08h)", what, status));
    foreach (SWEEP_RESULT_ADDR[index])
      reg_read(SWEEP_RESULT_ADDR[index], second_results[index]);
    sweep_length = 0.5 * (last_busy + end_seen) - command_done;
    note($sformatf("%s: %0d rounds of reads in the second sweep, SWEEP_BUSY fell %0.1f to %0.1f us after the command",
                   what, rounds, (last_busy - command_done) / 1000.0, (end_seen - command_done) / 1000.0));

    foreach (SWEEP_RESULT_ADDR[index]) begin
      if (verbose)
        note($sformatf("%s: %s 0x%08h after the first sweep, 0x%08h after the second", what, result_name(index),
                       first_results[index], second_results[index]));
      if (wrong_reads[index] > 0)
        fail($sformatf("%s: %s read 0x%08h with SWEEP_BUSY 1, %0.1f us or more before the second sweep ended, the first sweep left 0x%08h (%0d of %0d reads)",
                       what, result_name(index), first_wrong[index], (last_busy - wrong_time[index]) / 1000.0,
                       first_results[index], wrong_reads[index], rounds));
      if (seen[index] !== first_results[index] && seen[index] !== second_results[index])
        fail($sformatf("%s: %s read 0x%08h as the second sweep ended, neither the first sweep's 0x%08h nor the second's 0x%08h",
                       what, result_name(index), seen[index], first_results[index], second_results[index]));
      if (RESULT_CAN_CHANGE[index] && second_results[index] === first_results[index])
        fail($sformatf("%s: %s is 0x%08h after both sweeps, so a change in the second cannot be seen", what,
                       result_name(index), second_results[index]));
    end
    read_expect(PEAK_BIN_ADDR, SPECTRUM_BINS + TRACK_BIN, '1, OKAY);
    read_expect(SEED_ADDR, 32'(longint'(TRACK_NCO_FREQ) + TRACK_BIN * round_real(8388608.0 / 20)), '1, OKAY);
    read_fft_cycles();
    check_spectrum_window(5, round_real(16777216.0 / 501.0));
    window_before = window_power;

    // third sweep, with the test pattern at the same ratio, cut short by a
    // lone core reset in its power pass
    reg_write(CONTROL_ADDR, NCO_RUN | TEST_PATTERN);
    reg_write(SWEEP_CONFIG_ADDR, 32'h102);
    reg_write(NOISE_RECIP_ADDR, 32'h8143);
    wait_config_idle(20.0);
    #10000.0;
    sweep_count++;
    reg_write(COMMAND_ADDR, 1);
    reset_at = $realtime + sweep_length - RESET_BEFORE_END_US * 1000.0;
    wait_status(SWEEP_BUSY, 1, 20.0, "third sweep");
    #(reset_at - 1000.0 - $realtime);
    read_status(status);
    done_before = status[SWEEP_DONE];
    if (!status[SWEEP_BUSY])
      fail($sformatf("%s: third sweep not running %0.1f us before its expected end (STATUS 0x%08h)", what,
                     RESET_BEFORE_END_US + 1.0, status));
    #(reset_at - $realtime);
    @(posedge core_clk);
    #2.0;
    core_rst_n = 0;
    repeat (4)
      @(posedge core_clk);
    #2.0;
    core_rst_n = 1;
    #1000.0;

    // the second sweep's results, busy bits 0 and SWEEP_DONE as before
    read_status(status);
    if (status[SWEEP_BUSY] || status[MEASURE_BUSY] || status[SWEEP_DONE] !== done_before)
      fail($sformatf("%s: STATUS 0x%08h after core_rst_n in the third sweep, expected SWEEP_BUSY and MEASURE_BUSY 0 and SWEEP_DONE %0d as before the reset",
                     what, status, done_before));
    foreach (SWEEP_RESULT_ADDR[index]) begin
      reg_read(SWEEP_RESULT_ADDR[index], value);
      if (value !== second_results[index])
        fail($sformatf("%s: %s reads 0x%08h after core_rst_n in the third sweep, the second sweep left 0x%08h",
                       what, result_name(index), value, second_results[index]));
    end
    expect_no_command(10.0, "after core_rst_n in the third sweep");

    // The interface leaves open what the spectrum window holds after a cut
    // sweep, so the bins that its power pass rewrote are only counted.
    changed_bins = 0;
    for (int index = 0; index < SPECTRUM_BINS; index++) begin
      reg_read(SPECTRUM_BASE + 14'(index * 4), value);
      changed_bins += value !== window_before[index];
    end
    note($sformatf("%s: core_rst_n %0.1f us before the end expected from the second sweep, %0d of %0d spectrum bins rewritten",
                   what, RESET_BEFORE_END_US, changed_bins, SPECTRUM_BINS));
  endtask

  // MAIN
  initial begin
    #1.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    case (test_name)
      "workload":       test_workload();
      "cic":            test_cic();
      "loop":           test_loop();
      "axi":            test_axi();
      "core_reset": begin
        test_core_reset();
        test_sweep_results();
      end
      "cfg_reset":      test_cfg_reset();
      "smp_reset":      test_smp_reset();
      "band":           test_band();
      "standby": begin
        test_standby();
        test_standby_points();
      end
      "backpressure":   test_backpressure();
      "standby_points": test_standby_points();
      "sweep_results":  test_sweep_results();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
