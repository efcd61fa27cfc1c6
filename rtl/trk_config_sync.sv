// Held-word handshakes from the register and core domains into the sample domain.
module trk_config_sync (
  // REGISTER DOMAIN
  input  logic        cfg_clk,              // cfg_clk_root
  input  logic        cfg_rst_n,            // cfg_rst_sync_n
  input  logic        scan_mode,
  input  logic        cfg_write,            // a held register was written
  input  logic [2:0]  cfg_control,
  input  logic [8:0]  cfg_decimation,
  input  logic [4:0]  cfg_cic_shift,
  input  logic [15:0] cfg_gain_trim,
  input  logic [31:0] cfg_nco_freq,
  input  logic [15:0] cfg_loop_kp,
  input  logic [15:0] cfg_loop_ki,
  output logic        config_busy,
  output logic        cfg_locked,
  output logic        cfg_smp_ready,

  // CORE DOMAIN
  input  logic        core_clk,             // core_clk_gated
  input  logic        core_rst_n,           // core_rst_sync_n
  input  logic        core_send,            // mode or seed changed
  input  logic        core_loop_mode,       // 0 hold, 1 track
  input  logic [31:0] core_seed,
  output logic        core_ack,             // the sample domain holds the current set

  // SAMPLE DOMAIN
  input  logic        smp_clk,              // smp_clk_root
  input  logic        smp_rst_n,            // smp_rst_sync_n, copies
  input  logic        cfg_handshake_rst_n,  // smp_rst_n and cfg_rst_n
  input  logic        seed_handshake_rst_n, // smp_rst_n and core_rst_n (fifo_wr_rst_n)
  input  logic        smp_valid_sync,
  input  logic        smp_locked,
  input  logic        smp_ready,            // ctl_smp_ready
  output logic [2:0]  smp_control,
  output logic [8:0]  smp_decimation,
  output logic [4:0]  smp_cic_shift,
  output logic [15:0] smp_gain_trim,
  output logic [31:0] smp_nco_freq,
  output logic [15:0] smp_loop_kp,
  output logic [15:0] smp_loop_ki,
  output logic        smp_loop_mode,
  output logic [31:0] smp_seed,
  output logic        settle_restart,
  output logic        seed_update
);

  // register end
  logic        cfg_dirty;
  logic        cfg_request;
  logic        cfg_start;
  logic        cfg_ack_seen;
  logic        cfg_loaded_seen;
  logic [2:0]  send_control;
  logic [8:0]  send_decimation;
  logic [4:0]  send_cic_shift;
  logic [15:0] send_gain_trim;
  logic [31:0] send_nco_freq;
  logic [15:0] send_loop_kp;
  logic [15:0] send_loop_ki;

  // seed end
  logic        seed_dirty;
  logic        seed_request;
  logic        seed_start;
  logic        seed_ack_seen;
  logic        seed_loaded_seen;
  logic        send_loop_mode;
  logic [31:0] send_seed;

  // sample end
  logic        cfg_request_seen;
  logic        cfg_ack;
  logic        cfg_loaded;
  logic        cfg_take;
  logic        cfg_settle_change;
  logic        seed_request_seen;
  logic        seed_ack;
  logic        seed_loaded;
  logic        seed_take;

  // clock gates
  logic        config_send_load;
  logic [3:0]  config_send_clk;
  logic        seed_send_load;
  logic        seed_send_clk;
  logic        config_copy_load;
  logic [3:0]  config_copy_clk;
  logic        seed_copy_load;
  logic        seed_copy_clk;

  // REGISTER END
  trk_sync #(.WIDTH(2)) u_cfg_status_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     ({cfg_ack, cfg_loaded}),
    .q     ({cfg_ack_seen, cfg_loaded_seen})
  );

  assign cfg_start = (cfg_dirty | ~cfg_loaded_seen) & ~cfg_request & ~cfg_ack_seen;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_dirty <= 1'b1;
      cfg_request <= 1'b0;
    end else begin
      cfg_dirty <= cfg_write | (cfg_dirty & ~cfg_start);
      if (cfg_start) begin
        cfg_request <= 1'b1;
      end else if (cfg_ack_seen) begin
        cfg_request <= 1'b0;
      end
    end
  end

  // The send register changes only at a start, after the sample end has dropped its
  // acknowledge, so it is still whenever the sample end copies it.
  assign config_send_load = cfg_start;

  for (genvar part = 0; part < 4; part++) begin : g_config_send
    trk_clock_gate u_config_send_gate (
      .clk         (cfg_clk),
      .enable      (config_send_load),
      .test_enable (scan_mode),
      .gclk        (config_send_clk[part])
    );
  end

  always_ff @(posedge config_send_clk[0] or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      send_control <= 3'd0;
      send_decimation <= 9'd16;
      send_cic_shift <= 5'd12;
    end else if (cfg_start) begin
      send_control <= cfg_control;
      send_decimation <= cfg_decimation;
      send_cic_shift <= cfg_cic_shift;
    end
  end

  always_ff @(posedge config_send_clk[1] or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      send_gain_trim <= 16'h4000;
    end else if (cfg_start) begin
      send_gain_trim <= cfg_gain_trim;
    end
  end

  always_ff @(posedge config_send_clk[2] or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      send_nco_freq <= 32'd0;
    end else if (cfg_start) begin
      send_nco_freq <= cfg_nco_freq;
    end
  end

  always_ff @(posedge config_send_clk[3] or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      send_loop_kp <= 16'd0;
      send_loop_ki <= 16'd0;
    end else if (cfg_start) begin
      send_loop_kp <= cfg_loop_kp;
      send_loop_ki <= cfg_loop_ki;
    end
  end

  assign config_busy = cfg_dirty | cfg_request | ~cfg_loaded_seen;

  // STATUS TO THE REGISTER DOMAIN
  trk_sync #(.WIDTH(2)) u_cfg_state_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     ({smp_locked, smp_ready}),
    .q     ({cfg_locked, cfg_smp_ready})
  );

  // SEED END, CORE DOMAIN
  trk_sync #(.WIDTH(2)) u_seed_status_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({seed_ack, seed_loaded}),
    .q     ({seed_ack_seen, seed_loaded_seen})
  );

  assign seed_start = (seed_dirty | ~seed_loaded_seen) & ~seed_request & ~seed_ack_seen;

  // The loop mode flop stays on core_clk, because with it the seed would need a second gate
  // for a single flop.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seed_dirty <= 1'b1;
      seed_request <= 1'b0;
      send_loop_mode <= 1'b0;
    end else begin
      seed_dirty <= core_send | (seed_dirty & ~seed_start);
      if (seed_start) begin
        seed_request <= 1'b1;
      end else if (seed_ack_seen) begin
        seed_request <= 1'b0;
      end
      if (seed_start) begin
        send_loop_mode <= core_loop_mode;
      end
    end
  end

  assign seed_send_load = seed_start;

  trk_clock_gate u_seed_send_gate (
    .clk         (core_clk),
    .enable      (seed_send_load),
    .test_enable (scan_mode),
    .gclk        (seed_send_clk)
  );

  always_ff @(posedge seed_send_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      send_seed <= 32'd0;
    end else begin
      if (seed_start) begin
        send_seed <= core_seed;
      end
    end
  end

  assign core_ack = ~(seed_dirty | seed_request | ~seed_loaded_seen);

  // SAMPLE END, REGISTER SET
  trk_sync u_cfg_request_sync (
    .clk   (smp_clk),
    .rst_n (cfg_handshake_rst_n),
    .d     (cfg_request),
    .q     (cfg_request_seen)
  );

  assign cfg_take = cfg_request_seen & ~cfg_ack & smp_valid_sync;

  // Loaded stays low from a reset until the next copy, so the register end cannot miss a
  // sample reset however short it was, and sends the set again.
  always_ff @(posedge smp_clk or negedge cfg_handshake_rst_n) begin
    if (!cfg_handshake_rst_n) begin
      cfg_ack <= 1'b0;
      cfg_loaded <= 1'b0;
    end else begin
      cfg_ack <= cfg_request_seen & (cfg_ack | cfg_take);
      cfg_loaded <= cfg_loaded | cfg_take;
    end
  end

  assign cfg_settle_change = (send_decimation != smp_decimation) | (send_nco_freq != smp_nco_freq) | (send_control[0] != smp_control[0]);

  // A reset of the sending end that lands in the setup window of the copying edge can leave
  // a mixed set for a few cycles. The reset values are sent right after it and replace it.
  assign config_copy_load = cfg_take;

  for (genvar part = 0; part < 4; part++) begin : g_config_copy
    trk_clock_gate u_config_copy_gate (
      .clk         (smp_clk),
      .enable      (config_copy_load),
      .test_enable (scan_mode),
      .gclk        (config_copy_clk[part])
    );
  end

  always_ff @(posedge config_copy_clk[0] or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      smp_control <= 3'd0;
      smp_decimation <= 9'd16;
      smp_cic_shift <= 5'd12;
    end else if (cfg_take) begin
      smp_control <= send_control;
      smp_decimation <= send_decimation;
      smp_cic_shift <= send_cic_shift;
    end
  end

  always_ff @(posedge config_copy_clk[1] or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      smp_gain_trim <= 16'h4000;
    end else if (cfg_take) begin
      smp_gain_trim <= send_gain_trim;
    end
  end

  always_ff @(posedge config_copy_clk[2] or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      smp_nco_freq <= 32'd0;
    end else if (cfg_take) begin
      smp_nco_freq <= send_nco_freq;
    end
  end

  always_ff @(posedge config_copy_clk[3] or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      smp_loop_kp <= 16'd0;
      smp_loop_ki <= 16'd0;
    end else if (cfg_take) begin
      smp_loop_kp <= send_loop_kp;
      smp_loop_ki <= send_loop_ki;
    end
  end

  // SAMPLE END, SEED SET
  trk_sync u_seed_request_sync (
    .clk   (smp_clk),
    .rst_n (seed_handshake_rst_n),
    .d     (seed_request),
    .q     (seed_request_seen)
  );

  assign seed_take = seed_request_seen & ~seed_ack & smp_valid_sync;

  always_ff @(posedge smp_clk or negedge seed_handshake_rst_n) begin
    if (!seed_handshake_rst_n) begin
      seed_ack <= 1'b0;
      seed_loaded <= 1'b0;
    end else begin
      seed_ack <= seed_request_seen & (seed_ack | seed_take);
      seed_loaded <= seed_loaded | seed_take;
    end
  end

  // The loop mode copy stays on smp_clk for the same reason.
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      smp_loop_mode <= 1'b0;
    end else if (seed_take) begin
      smp_loop_mode <= send_loop_mode;
    end
  end

  assign seed_copy_load = seed_take;

  trk_clock_gate u_seed_copy_gate (
    .clk         (smp_clk),
    .enable      (seed_copy_load),
    .test_enable (scan_mode),
    .gclk        (seed_copy_clk)
  );

  always_ff @(posedge seed_copy_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      smp_seed <= 32'd0;
    end else if (seed_take) begin
      smp_seed <= send_seed;
    end
  end

  // SETTLING RESTART
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      settle_restart <= 1'b0;
      seed_update <= 1'b0;
    end else begin
      settle_restart <= seed_take | (cfg_take & cfg_settle_change);
      seed_update <= seed_take;
    end
  end

endmodule
