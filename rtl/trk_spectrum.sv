// Power spectrum, peak search, noise-corrected band power and the NCO seed.
module trk_spectrum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        start,
  input  logic        cancel,
  input  logic        results_clear,
  input  logic        results_commit,
  output logic        busy,
  output logic        done,

  input  logic [6:0]  band_half_width,
  input  logic [23:0] noise_recip,
  input  logic [31:0] nco_freq,
  input  logic [31:0] bin_step,

  output logic        power_request,
  output logic [8:0]  power_bin,
  input  logic        power_valid,
  input  logic [31:0] power_value,

  output logic        spectrum_csb0,
  output logic        spectrum_web0,
  output logic [3:0]  spectrum_wmask0,
  output logic [8:0]  spectrum_addr0,
  output logic [31:0] spectrum_din0,
  input  logic [31:0] spectrum_dout0,

  output logic [31:0] seed,             // this sweep's seed, for the loop

  // SWEEP RESULTS
  output logic [8:0]  result_peak_bin,
  output logic [31:0] result_peak_power,
  output logic [47:0] result_band_power,
  output logic [31:0] result_noise_power,
  output logic [47:0] result_signal_power,
  output logic [31:0] result_seed
);

  typedef enum logic [3:0] {
    IDLE,
    POWER,
    BAND,
    SUBTRACT,
    NOISE,
    SEED,
    SEED_ADD,
    SIGNAL,
    SIGNAL_SUBTRACT
  } state_t;

  state_t state;

  // WORKING RESULTS
  // The results are built here during the sweep and copied to the result registers at its
  // end. Neither set has a reset, so a core reset cannot change them between two edges.
  logic [8:0]  peak_bin;
  logic [31:0] peak_power;
  logic [47:0] band_power;
  logic [31:0] noise_power;
  logic [47:0] signal_power;
  logic [39:0] band_power_result;
  logic [19:0] band_power_low;
  logic [19:0] band_power_high;
  logic [40:0] signal_power_result;
  logic [20:0] signal_power_low;
  logic [19:0] signal_power_high;

  assign band_power_result = {band_power_high, band_power_low};
  assign signal_power_result = {signal_power_high, signal_power_low};

  assign band_power = 48'(band_power_result);
  assign signal_power = 48'($signed(signal_power_result));

  // WORKING VALUES
  logic [8:0]  result_bin;
  logic [40:0] total;              // all bins, then the bins outside the band
  logic [7:0]  band_left;
  logic        band_first;
  logic [2:0]  band_valid;
  logic [31:0] spectrum_data;
  logic [7:0]  band_count;
  logic [8:0]  bin_magnitude;
  logic        power_last;
  logic        peak_higher;

  assign band_count = {band_half_width, 1'b1};
  assign power_last = power_valid && (result_bin == 9'd511);
  assign peak_higher = power_value > peak_power;

  // SERIAL MULTIPLIER
  // Shift-right multiply, one multiplier bit per cycle from bit 0. After n
  // steps multiply_high holds the product divided by 2^n, and multiply_low
  // the last nine bits shifted out, with the latest in bit 8. The seed takes
  // the magnitude of the signed bin, and the shared adder restores the sign.
  logic [40:0] multiply_high;
  logic [8:0]  multiply_low;
  logic [4:0]  multiply_step;
  logic [40:0] multiplicand;
  logic [31:0] multiplier;
  logic [41:0] multiply_sum;
  logic        multiply_active;

  always_comb begin
    multiplicand = total;
    multiplier = 32'(noise_recip);
    if (state == SEED) begin
      multiplicand = 41'(bin_step);
      multiplier = 32'(bin_magnitude);
    end else if (state == SIGNAL) begin
      multiplicand = 41'(noise_power);
      multiplier = 32'(band_count);
    end
  end

  assign multiply_sum = {1'b0, multiply_high} + (multiplier[multiply_step] ? {1'b0, multiplicand} : 42'd0);
  assign multiply_active = (state == NOISE) || (state == SEED) || (state == SIGNAL);

  // SHARED ADDER
  // One adder serves the total, the band, the noise sum, the seed and the
  // signal power, because their steps never overlap.
  logic [40:0] sum_left;
  logic [40:0] sum_right;
  logic        sum_negate;
  logic [40:0] sum_result;

  always_comb begin
    sum_left = total;
    sum_right = 41'(power_value);
    sum_negate = 1'b0;
    case (state)
      BAND: begin
        sum_left = 41'(band_power_result);
        sum_right = 41'(spectrum_data);
      end
      SUBTRACT: begin
        sum_right = 41'(band_power_result);
        sum_negate = 1'b1;
      end
      SEED_ADD: begin
        sum_left = 41'(nco_freq);
        sum_right = 41'({multiply_high[22:0], multiply_low});
        sum_negate = peak_bin[8];
      end
      SIGNAL_SUBTRACT: begin
        sum_left = 41'(band_power_result);
        sum_right = {1'b0, multiply_high[31:0], multiply_low[8:1]};
        sum_negate = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign sum_result = sum_left + (sum_right ^ {41{sum_negate}}) + 41'(sum_negate);

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      power_request <= 1'b0;
      power_bin <= '0;
      result_bin <= '0;
      band_left <= '0;
      band_first <= 1'b0;
      band_valid <= '0;
      multiply_step <= '0;
    end else begin
      done <= 1'b0;
      band_valid <= {band_valid[1:0], 1'b0};
      multiply_step <= multiply_active ? multiply_step + 5'd1 : 5'd0;
      if (cancel) begin
        state <= IDLE;
        busy <= 1'b0;
        power_request <= 1'b0;
        band_left <= '0;
        band_valid <= '0;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              state <= POWER;
              busy <= 1'b1;
              power_request <= 1'b1;
              power_bin <= '0;
              result_bin <= '0;
            end
          end

          POWER: begin
            if (power_request) begin
              power_bin <= power_bin + 9'd1;
              if (power_bin == 9'd511) begin
                power_request <= 1'b0;
              end
            end
            if (power_valid) begin
              result_bin <= result_bin + 9'd1;
            end
            if (power_last) begin
              state <= BAND;
              band_left <= band_count;
              band_first <= 1'b1;
            end
          end

          BAND: begin
            if (band_left != 8'd0) begin
              band_left <= band_left - 8'd1;
              band_first <= 1'b0;
              band_valid[0] <= 1'b1;
            end else if (band_valid == 3'd0) begin
              state <= SUBTRACT;
            end
          end

          SUBTRACT: begin
            state <= NOISE;
          end

          NOISE: begin
            if (multiply_step == 5'd23) begin
              state <= SEED;
              multiply_step <= '0;
            end
          end

          SEED: begin
            if (multiply_step == 5'd8) begin
              state <= SEED_ADD;
            end
          end

          SEED_ADD: begin
            state <= SIGNAL;
          end

          SIGNAL: begin
            if (multiply_step == 5'd7) begin
              state <= SIGNAL_SUBTRACT;
            end
          end

          SIGNAL_SUBTRACT: begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // ACCUMULATION
  // The bin magnitude is registered, since the peak is final long before the seed step.
  always_ff @(posedge clk) begin
    spectrum_data <= spectrum_dout0;
    bin_magnitude <= peak_bin[8] ? -peak_bin : peak_bin;

    if (state == IDLE) begin
      total <= '0;
    end else if ((state == POWER && power_valid) || state == SUBTRACT) begin
      total <= sum_result;
    end

    if (multiply_active && !(state == NOISE && multiply_step == 5'd23)) begin
      multiply_high <= multiply_sum[41:1];
      multiply_low <= {multiply_sum[0], multiply_low[8:1]};
    end else begin
      multiply_high <= '0;
      multiply_low <= '0;
    end
  end

  // PEAK AND BAND RESULTS
  // The band's upper half leaves out the peak branch, which never meets a band
  // sum, because band_valid is nonzero only in BAND.
  logic       peak_band_load;
  logic [2:0] peak_band_clk;

  assign peak_band_load = (state == IDLE && start) ||
                          (state == POWER && power_valid && peak_higher) || band_valid[2];

  for (genvar slice = 0; slice < 3; slice++) begin : g_peak_band
    trk_clock_gate u_peak_band_gate (
      .clk         (clk),
      .enable      (peak_band_load),
      .test_enable (scan_mode),
      .gclk        (peak_band_clk[slice])
    );
  end

  always_ff @(posedge peak_band_clk[0]) begin
    if (state == IDLE && start) begin
      peak_power <= '0;
    end else if (state == POWER && power_valid && peak_higher) begin
      peak_power <= power_value;
    end
  end

  always_ff @(posedge peak_band_clk[1]) begin
    if (state == IDLE && start) begin
      peak_bin <= '0;
      band_power_low <= '0;
    end else if (state == POWER && power_valid && peak_higher) begin
      peak_bin <= result_bin;
    end else if (band_valid[2]) begin
      band_power_low <= sum_result[19:0];
    end
  end

  always_ff @(posedge peak_band_clk[2]) begin
    if (state == IDLE && start) begin
      band_power_high <= '0;
    end else if (band_valid[2]) begin
      band_power_high <= sum_result[39:20];
    end
  end

  // NOISE, SEED AND SIGNAL RESULTS
  logic       estimate_load;
  logic [3:0] estimate_clk;

  assign estimate_load = (state == NOISE && multiply_step == 5'd23) ||
                         (state == SEED_ADD) || (state == SIGNAL_SUBTRACT);

  for (genvar slice = 0; slice < 4; slice++) begin : g_estimate
    trk_clock_gate u_estimate_gate (
      .clk         (clk),
      .enable      (estimate_load),
      .test_enable (scan_mode),
      .gclk        (estimate_clk[slice])
    );
  end

  always_ff @(posedge estimate_clk[0]) begin
    if (state == NOISE && multiply_step == 5'd23) begin
      noise_power <= multiply_sum[32:1];
    end
  end

  always_ff @(posedge estimate_clk[1]) begin
    if (state == SEED_ADD) begin
      seed <= sum_result[31:0];
    end
  end

  always_ff @(posedge estimate_clk[2]) begin
    if (state == SIGNAL_SUBTRACT) begin
      signal_power_low <= sum_result[20:0];
    end
  end

  always_ff @(posedge estimate_clk[3]) begin
    if (state == SIGNAL_SUBTRACT) begin
      signal_power_high <= sum_result[40:21];
    end
  end

  // SWEEP RESULTS
  // They load only on the commit strobe, and results_clear returns them to 0.
  logic       result_load;
  logic [3:0] result_clk;

  assign result_load = results_clear || results_commit;

  for (genvar slice = 0; slice < 4; slice++) begin : g_result
    trk_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (result_load),
      .test_enable (scan_mode),
      .gclk        (result_clk[slice])
    );
  end

  always_ff @(posedge result_clk[0]) begin
    if (results_clear) begin
      result_peak_bin <= '0;
      result_peak_power <= '0;
    end else if (results_commit) begin
      result_peak_bin <= peak_bin;
      result_peak_power <= peak_power;
    end
  end

  always_ff @(posedge result_clk[1]) begin
    if (results_clear) begin
      result_band_power <= '0;
    end else if (results_commit) begin
      result_band_power <= band_power;
    end
  end

  always_ff @(posedge result_clk[2]) begin
    if (results_clear) begin
      result_noise_power <= '0;
      result_seed <= '0;
    end else if (results_commit) begin
      result_noise_power <= noise_power;
      result_seed <= seed;
    end
  end

  always_ff @(posedge result_clk[3]) begin
    if (results_clear) begin
      result_signal_power <= '0;
    end else if (results_commit) begin
      result_signal_power <= signal_power;
    end
  end

  // SPECTRUM PORT
  // Port 0 takes the power writes and then the band reads. One port keeps
  // them in order, so the first band read needs no wait after the last write.
  assign spectrum_wmask0 = 4'hf;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_csb0 <= 1'b1;
      spectrum_web0 <= 1'b1;
      spectrum_addr0 <= '0;
    end else if (!cancel && state == POWER && power_valid) begin
      spectrum_csb0 <= 1'b0;
      spectrum_web0 <= 1'b0;
      spectrum_addr0 <= result_bin;
    end else if (!cancel && state == BAND && band_left != 8'd0) begin
      spectrum_csb0 <= 1'b0;
      spectrum_web0 <= 1'b1;
      spectrum_addr0 <= band_first ? peak_bin - 9'(band_half_width) : spectrum_addr0 + 9'd1;
    end else begin
      spectrum_csb0 <= 1'b1;
      spectrum_web0 <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    spectrum_din0 <= power_value;
  end

endmodule
