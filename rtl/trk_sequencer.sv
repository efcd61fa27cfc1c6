// Command sequencer for the coarse sweep and the point measurement.
module trk_sequencer (
  input  logic        clk,              // core_clk_gated
  input  logic        rst_n,            // core_rst_sync_n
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

  // POINTS
  input  logic        result_space,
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
    POINT_ARM,
    POINT_WAIT
  } state_t;

  state_t      state;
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

  // COMMAND ACKNOWLEDGE
  // Each command is a four-phase pair. The acknowledge and the busy level rise on the same
  // edge, so the register side never sees the request gone before busy is set.
  assign take_sweep = (state == IDLE) & registers_running & sweep_req & ~sweep_ack;
  assign take_measure = (state == IDLE) & registers_running & measure_req & ~measure_ack & ~take_sweep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_ack <= 1'b0;
      measure_ack <= 1'b0;
    end else begin
      if (take_sweep) begin
        sweep_ack <= 1'b1;
      end else if (!sweep_req) begin
        sweep_ack <= 1'b0;
      end
      if (take_measure) begin
        measure_ack <= 1'b1;
      end else if (!measure_req) begin
        measure_ack <= 1'b0;
      end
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
    end else begin
      loop_send <= 1'b0;
      frame_start <= 1'b0;
      fft_start <= 1'b0;
      spectrum_start <= 1'b0;
      point_start <= 1'b0;

      if (abort) begin
        state <= IDLE;
        sweep_busy <= 1'b0;
        measure_busy <= 1'b0;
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
              sweep_busy <= 1'b0;
              state <= IDLE;
            end
          end

          POINT_ARM: begin
            if (result_space) begin
              point_start <= 1'b1;
              point_last <= (points_left == 16'd1);
              state <= POINT_WAIT;
            end
          end

          POINT_WAIT: begin
            if (point_done) begin
              point_first <= 1'b0;
              points_left <= points_left - 16'd1;
              if (point_last) begin
                measure_busy <= 1'b0;
                state <= IDLE;
              end else begin
                state <= POINT_ARM;
              end
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // SWEEP DONE
  // Like the sweep results, the flag survives a core reset and is cleared with the
  // register domain, so it has no reset of its own.
  always_ff @(posedge clk) begin
    if (results_clear || take_sweep) begin
      sweep_done <= 1'b0;
    end else if ((state == SEED_WAIT) && loop_taken && !abort) begin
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
  assign drop_send = ~drop_req & ~drop_ack & (drop_pending != 2'd0);
  assign gap_send = ~gap_req & ~gap_ack & (gap_pending != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_req <= 1'b0;
      drop_pending <= '0;
    end else if (!registers_running) begin
      drop_req <= 1'b0;
      drop_pending <= '0;
    end else begin
      if (drop_req) begin
        drop_req <= ~drop_ack;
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
        gap_req <= ~gap_ack;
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
