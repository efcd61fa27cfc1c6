// Command sequencer for the coarse sweep and the point measurement.
module trk_sequencer (
  input  logic        clk,              // core_clk_gated
  input  logic        rst_n,            // core_rst_sync_n
  input  logic        scan_mode,
  input  logic        registers_running, // register domain out of reset, held on core_clk_free
  output logic        running_seen,     // registers_running at the last edge of clk

  // COMMANDS
  input  logic        sweep_req,
  input  logic        measure_req,
  output logic        sweep_ack,
  output logic        measure_ack,
  output logic        sweep_busy,
  output logic        measure_busy,
  output logic        sweep_done,

  // SETTINGS
  input  logic [15:0] point_count,
  input  logic [4:0]  samples_log2,
  input  logic [31:0] nco_freq,
  input  logic [31:0] bin_step,
  input  logic [6:0]  band_half_width,
  input  logic [23:0] noise_recip,
  output logic [4:0]  measure_samples_log2, // held from the take of a measurement
  output logic [31:0] sweep_nco_freq,       // held from the take of a sweep
  output logic [31:0] sweep_bin_step,
  output logic [6:0]  sweep_band_half_width,
  output logic [23:0] sweep_noise_recip,

  // LOOP MODE AND SEED
  output logic        loop_send,        // pulse: mode or seed changed
  output logic        loop_track,       // 0 hold, 1 track
  output logic [31:0] loop_seed,
  input  logic        loop_ack,         // the sample domain holds the current set
  input  logic [31:0] spectrum_seed,

  // COARSE SWEEP
  output logic        frame_start,
  input  logic        frame_open,
  input  logic        frame_done,
  output logic        fft_start,
  input  logic        fft_done,
  output logic        spectrum_start,
  input  logic        spectrum_done,
  output logic        sweep_abort,
  output logic        results_clear,    // the register domain is in reset
  output logic        results_commit,   // the sweep results load on the next edge

  // POINTS
  input  logic        result_space,     // a result entry is free besides the points in flight
  output logic [1:0]  points_in_flight, // started and not yet written
  input  logic        point_ready,      // the ratio can queue another point
  output logic        point_start,
  output logic        point_first,
  output logic        point_last,
  output logic        point_abort,
  input  logic        point_accepting,
  input  logic        point_done,

  // WORD COUNTS
  input  logic        sample_valid,
  input  logic        sample_gap,
  output logic        drop_req,
  input  logic        drop_ack,
  output logic        gap_req,
  input  logic        gap_ack
);

  typedef enum logic [3:0] {
    IDLE,
    HOLD_SEND,
    HOLD_WAIT,
    CAPTURE,
    TRANSFORM,
    SPECTRUM,
    SEED_SEND,
    SEED_WAIT,
    SWEEP_END,
    POINT_ARM,
    POINT_WAIT
  } state_t;

  state_t      state;
  logic        sweep_req_seen;
  logic        measure_req_seen;
  logic        drop_ack_seen;
  logic        gap_ack_seen;
  logic        abort;
  logic        take_sweep;
  logic        take_measure;
  logic        loop_taken;
  logic [15:0] points_left;
  logic        drop_event;
  logic        gap_event;
  logic [1:0]  drop_pending;
  logic [1:0]  gap_pending;
  logic        drop_send;
  logic        gap_send;

  // REGISTER DOMAIN RESET
  // registers_running comes from the free core clock, which holds a fall until this flop has
  // sampled it, so that a register reset inside a standby is seen here after the wake.
  always_ff @(posedge clk) begin
    running_seen <= registers_running;
  end

  assign abort = ~registers_running & (sweep_busy | measure_busy);
  assign results_clear = ~registers_running;

  // REGISTER DOMAIN LEVELS
  // A register reset clears these levels at any point of the core cycle, so each is taken
  // by one flop and only that flop is used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_req_seen <= 1'b0;
      measure_req_seen <= 1'b0;
      drop_ack_seen <= 1'b0;
      gap_ack_seen <= 1'b0;
    end else begin
      sweep_req_seen <= sweep_req;
      measure_req_seen <= measure_req;
      drop_ack_seen <= drop_ack;
      gap_ack_seen <= gap_ack;
    end
  end

  // COMMAND ACKNOWLEDGE
  // Each command is a four-phase pair. The acknowledge and the busy level rise on the same
  // edge, so the register side never sees the request gone before busy is set.
  assign take_sweep = (state == IDLE) & registers_running & sweep_req_seen & ~sweep_ack;
  assign take_measure = (state == IDLE) & registers_running & measure_req_seen & ~measure_ack & ~take_sweep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_ack <= 1'b0;
      measure_ack <= 1'b0;
    end else begin
      if (take_sweep) begin
        sweep_ack <= 1'b1;
      end else if (!sweep_req_seen) begin
        sweep_ack <= 1'b0;
      end
      if (take_measure) begin
        measure_ack <= 1'b1;
      end else if (!measure_req_seen) begin
        measure_ack <= 1'b0;
      end
    end
  end

  // HELD SETTINGS
  // The core works from copies taken with the command, so a register reset during a run
  // changes nothing that the core uses before the abort.
  logic       sweep_settings_clk;
  logic       measure_settings_clk;

  trk_clock_gate u_sweep_settings_gate (
    .clk         (clk),
    .enable      (take_sweep),
    .test_enable (scan_mode),
    .gclk        (sweep_settings_clk)
  );

  trk_clock_gate u_measure_settings_gate (
    .clk         (clk),
    .enable      (take_measure),
    .test_enable (scan_mode),
    .gclk        (measure_settings_clk)
  );

  always_ff @(posedge sweep_settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_nco_freq <= '0;
      sweep_bin_step <= '0;
      sweep_band_half_width <= '0;
      sweep_noise_recip <= '0;
    end else if (take_sweep) begin
      sweep_nco_freq <= nco_freq;
      sweep_bin_step <= bin_step;
      sweep_band_half_width <= band_half_width;
      sweep_noise_recip <= noise_recip;
    end
  end

  always_ff @(posedge measure_settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_samples_log2 <= 5'd4;
    end else if (take_measure) begin
      measure_samples_log2 <= samples_log2;
    end
  end

  // SEQUENCE
  // The loop handshake reports the old set for one cycle after a send, so its acknowledge
  // is looked at only once the send pulse is over.
  assign loop_taken = loop_ack & ~loop_send;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      sweep_busy <= 1'b0;
      measure_busy <= 1'b0;
      loop_send <= 1'b0;
      loop_track <= 1'b0;
      loop_seed <= '0;
      frame_start <= 1'b0;
      fft_start <= 1'b0;
      spectrum_start <= 1'b0;
      point_start <= 1'b0;
      point_first <= 1'b0;
      point_last <= 1'b0;
      points_left <= '0;
      points_in_flight <= '0;
    end else begin
      loop_send <= 1'b0;
      frame_start <= 1'b0;
      fft_start <= 1'b0;
      spectrum_start <= 1'b0;
      point_start <= 1'b0;

      // Rows that were started before an abort are still written, so the count stops at 0.
      if (point_done && (points_in_flight != 2'd0)) begin
        points_in_flight <= points_in_flight - 2'd1;
      end

      if (abort) begin
        state <= IDLE;
        sweep_busy <= 1'b0;
        measure_busy <= 1'b0;
        point_first <= 1'b0;
        points_in_flight <= '0;
      end else begin
        case (state)
          IDLE: begin
            if (take_sweep) begin
              sweep_busy <= 1'b1;
              state <= HOLD_SEND;
            end else if (take_measure) begin
              measure_busy <= 1'b1;
              points_left <= point_count;
              point_first <= 1'b1;
              state <= POINT_ARM;
            end
          end

          // hold mode: the NCO runs at NCO_FREQ and the loop integrator clears
          HOLD_SEND: begin
            loop_track <= 1'b0;
            loop_send <= 1'b1;
            state <= HOLD_WAIT;
          end

          HOLD_WAIT: begin
            if (loop_taken) begin
              frame_start <= 1'b1;
              state <= CAPTURE;
            end
          end

          CAPTURE: begin
            if (frame_done) begin
              fft_start <= 1'b1;
              state <= TRANSFORM;
            end
          end

          TRANSFORM: begin
            if (fft_done) begin
              spectrum_start <= 1'b1;
              state <= SPECTRUM;
            end
          end

          SPECTRUM: begin
            if (spectrum_done) begin
              state <= SEED_SEND;
            end
          end

          // track mode from the seed of this sweep
          SEED_SEND: begin
            loop_track <= 1'b1;
            loop_seed <= spectrum_seed;
            loop_send <= 1'b1;
            state <= SEED_WAIT;
          end

          SEED_WAIT: begin
            if (loop_taken) begin
              state <= SWEEP_END;
            end
          end

          // the results load on this edge
          SWEEP_END: begin
            sweep_busy <= 1'b0;
            state <= IDLE;
          end

          // The next point is queued while this one still takes words, so that it is armed
          // on the edge that takes the last word.
          POINT_ARM: begin
            if (result_space && point_ready) begin
              point_start <= 1'b1;
              point_last <= (points_left == 16'd1);
              points_in_flight <= points_in_flight + 2'd1 - 2'(point_done && (points_in_flight != 2'd0));
              state <= POINT_WAIT;
            end
          end

          POINT_WAIT: begin
            if (!point_last) begin
              point_first <= 1'b0;
              points_left <= points_left - 16'd1;
              state <= POINT_ARM;
            end else if (point_done && (points_in_flight == 2'd1)) begin
              point_first <= 1'b0;
              measure_busy <= 1'b0;
              state <= IDLE;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // SWEEP DONE AND RESULTS
  // Like the sweep results, the commit strobe and the flag survive a core reset and are
  // cleared with the register domain, so they have no reset of their own. The results and
  // the flag load from the strobe alone, so a core reset at that edge cannot split them.
  always_ff @(posedge clk) begin
    results_commit <= (state == SEED_WAIT) & loop_taken & ~abort;
  end

  always_ff @(posedge clk) begin
    if (results_clear || take_sweep) begin
      sweep_done <= 1'b0;
    end else if (results_commit) begin
      sweep_done <= 1'b1;
    end
  end

  assign sweep_abort = abort & sweep_busy;
  assign point_abort = abort & measure_busy;

  // WORD COUNTS
  // A word is dropped when neither the capture frame nor a point takes it. Each event is
  // passed to the register side as a four-phase pair, with up to three events waiting.
  assign drop_event = sample_valid & ~frame_open & ~point_accepting;
  assign gap_event = sample_valid & sample_gap;
  assign drop_send = ~drop_req & ~drop_ack_seen & (drop_pending != 2'd0);
  assign gap_send = ~gap_req & ~gap_ack_seen & (gap_pending != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_req <= 1'b0;
      drop_pending <= '0;
    end else if (!registers_running) begin
      drop_req <= 1'b0;
      drop_pending <= '0;
    end else begin
      if (drop_req) begin
        drop_req <= ~drop_ack_seen;
      end else begin
        drop_req <= drop_send;
      end
      if (drop_event && !drop_send && (drop_pending != 2'd3)) begin
        drop_pending <= drop_pending + 2'd1;
      end else if (!drop_event && drop_send) begin
        drop_pending <= drop_pending - 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_req <= 1'b0;
      gap_pending <= '0;
    end else if (!registers_running) begin
      gap_req <= 1'b0;
      gap_pending <= '0;
    end else begin
      if (gap_req) begin
        gap_req <= ~gap_ack_seen;
      end else begin
        gap_req <= gap_send;
      end
      if (gap_event && !gap_send && (gap_pending != 2'd3)) begin
        gap_pending <= gap_pending + 2'd1;
      end else if (!gap_event && gap_send) begin
        gap_pending <= gap_pending - 2'd1;
      end
    end
  end

endmodule
