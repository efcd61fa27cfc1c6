// Tracking loop filter and lock detector driving the NCO frequency word.
module trk_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,
  input  logic               ref_valid,
  input  logic signed [15:0] ref_i,
  input  logic signed [15:0] ref_q,
  input  logic [15:0]        loop_kp,
  input  logic [15:0]        loop_ki,
  input  logic               loop_enable,
  input  logic [31:0]        nco_freq,
  input  logic               track,
  input  logic [31:0]        seed,
  input  logic               seed_load,
  output logic [31:0]        freq_word,
  output logic               locked
);

  // Latency from the CIC comb output register to the first phase step with the new word is
  // 8 smp_clk cycles: trim select, trim product, reference I out, reference Q out, loop
  // product, loop sum, frequency word, phase accumulator.

  // GAINS
  // The gains are registered together, so a transfer reaches every product in the same
  // cycle. The integrator takes e x KI and the word e x (KP + KI), which gives two
  // two-operand sums in place of one of six operands.
  logic [15:0] gain_integral;
  logic [16:0] gain_total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_integral <= '0;
      gain_total <= '0;
    end else begin
      gain_integral <= loop_ki;
      gain_total <= 17'(loop_kp) + 17'(loop_ki);
    end
  end

  // PHASE ERROR PRODUCTS
  logic signed [15:0] phase_error;
  logic signed [8:0]  integral_gain_low;
  logic signed [8:0]  integral_gain_high;
  logic signed [8:0]  total_gain_low;
  logic signed [9:0]  total_gain_high;
  logic signed [23:0] integral_low;
  logic signed [23:0] integral_high;
  logic signed [23:0] total_low;
  logic signed [24:0] total_high;

  // The Q mixer takes -sin, so a lagging NCO gives a positive reference Q. Q itself is the
  // error that raises the word, and the loop settles with reference I positive.
  assign phase_error = ref_q;
  assign integral_gain_low = {1'b0, gain_integral[7:0]};
  assign integral_gain_high = {1'b0, gain_integral[15:8]};
  assign total_gain_low = {1'b0, gain_total[7:0]};
  assign total_gain_high = {1'b0, gain_total[16:8]};

  // The products follow the error every cycle because the error holds for a whole decimation period.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integral_low <= '0;
      integral_high <= '0;
      total_low <= '0;
      total_high <= '0;
    end else begin
      integral_low <= 24'(phase_error) * 24'(integral_gain_low);
      integral_high <= 24'(phase_error) * 24'(integral_gain_high);
      total_low <= 24'(phase_error) * 24'(total_gain_low);
      total_high <= 25'(phase_error) * 25'(total_gain_high);
    end
  end

  // PRODUCT SUMS
  logic signed [39:0] integral_step;     // e x KI
  logic signed [39:0] total_step;        // e x (KP + KI)

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integral_step <= '0;
      total_step <= '0;
    end else begin
      integral_step <= {{8{integral_high[23]}}, integral_high, 8'b0} + 40'(integral_low);
      total_step <= {{7{total_high[24]}}, total_high, 8'b0} + 40'(total_low);
    end
  end

  // UPDATE STROBES
  logic sum_pending;
  logic update_pending;
  logic lock_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_pending <= 1'b0;
      update_pending <= 1'b0;
      lock_pending <= 1'b0;
    end else begin
      sum_pending <= ref_valid && track && loop_enable && !seed_load;
      update_pending <= sum_pending && track && loop_enable && !seed_load;
      lock_pending <= ref_valid && track && !seed_load;
    end
  end

  // INTEGRATOR
  // The integrator holds seed x 2^8 + acc (40 bits, modular), so the word is its upper
  // 32 bits, and the seed needs no adder of its own. Both sums are modulo 2^40, and
  // 2^40 / 2^8 is the 2^32 wrap of the word. A front-end clear does not touch the seed,
  // so the integrator takes the seed again in the first cycle after it.
  logic [39:0] integrator;
  logic [39:20] integrator_high;     // each half on its own gate
  logic [19:0]  integrator_low;
  logic        integrator_ready;
  logic [39:0] integrator_seed;
  logic [39:0] integrator_sum;
  logic [39:0] word_sum;

  assign integrator = {integrator_high, integrator_low};
  assign integrator_seed = {seed, 8'b0};
  assign integrator_sum = integrator + integral_step;
  assign word_sum = integrator + total_step;

  // The gates are open during reset too. A reset held low from time zero has no falling edge,
  // so a simulation loads the reset values only on clock edges.
  logic       integrator_load;
  logic [1:0] integrator_clk;    // lower half, upper half and ready

  assign integrator_load = !rst_n || !track || seed_load || !integrator_ready || update_pending;

  for (genvar gate = 0; gate < 2; gate++) begin : g_integrator
    trk_clock_gate u_integrator_gate (
      .clk         (clk),
      .enable      (integrator_load),
      .test_enable (scan_mode),
      .gclk        (integrator_clk[gate])
    );
  end

  always_ff @(posedge integrator_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      integrator_high <= '0;
      integrator_ready <= 1'b0;
    end else if (!track || seed_load || !integrator_ready) begin
      integrator_high <= integrator_seed[39:20];
      integrator_ready <= 1'b1;
    end else if (update_pending) begin
      integrator_high <= integrator_sum[39:20];
    end
  end

  always_ff @(posedge integrator_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      integrator_low <= '0;
    end else if (!track || seed_load || !integrator_ready) begin
      integrator_low <= integrator_seed[19:0];
    end else if (update_pending) begin
      integrator_low <= integrator_sum[19:0];
    end
  end

  // FREQUENCY WORD
  // After an update the word keeps its proportional part until the next update. Without
  // the loop enable it falls back to the seed plus the frozen integrator.
  logic word_updated;
  logic freq_word_load;
  logic freq_word_clk;

  assign freq_word_load = !rst_n || !track || seed_load || !integrator_ready || update_pending
                        || !(word_updated && loop_enable);

  trk_clock_gate u_freq_word_gate (
    .clk         (clk),
    .enable      (freq_word_load),
    .test_enable (scan_mode),
    .gclk        (freq_word_clk)
  );

  always_ff @(posedge freq_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_word <= '0;
    end else if (!track) begin
      freq_word <= nco_freq;
    end else if (seed_load || !integrator_ready) begin
      freq_word <= seed;
    end else if (update_pending) begin
      freq_word <= word_sum[39:8];
    end else if (!(word_updated && loop_enable)) begin
      freq_word <= integrator[39:8];
    end
  end

  // The flag stays on the ungated clock, because a 33rd flop would overfill the word's gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_updated <= 1'b0;
    end else if (!track) begin
      word_updated <= 1'b0;
    end else if (seed_load || !integrator_ready) begin
      word_updated <= 1'b0;
    end else if (update_pending) begin
      word_updated <= 1'b1;
    end else if (!(word_updated && loop_enable)) begin
      word_updated <= 1'b0;
    end
  end

  // LOCK DETECTOR
  logic signed [15:0] ref_q_magnitude;
  logic               lock_condition;
  logic               lock_seen;
  logic [5:0]         lock_count;
  logic [5:0]         lock_count_next;

  assign ref_q_magnitude = ref_q[15] ? -ref_q : ref_q;
  assign lock_condition = (ref_i > 16'sd0) && (ref_q_magnitude <= (ref_i >>> 3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_seen <= 1'b0;
    end else begin
      lock_seen <= lock_condition;
    end
  end

  always_comb begin
    if (lock_seen) begin
      lock_count_next = (lock_count == 6'd63) ? lock_count : lock_count + 6'd1;
    end else begin
      lock_count_next = (lock_count == 6'd0) ? lock_count : lock_count - 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_count <= '0;
      locked <= 1'b0;
    end else if (!track) begin
      lock_count <= '0;
      locked <= 1'b0;
    end else if (lock_pending) begin
      lock_count <= lock_count_next;
      if (lock_count_next == 6'd63) begin
        locked <= 1'b1;
      end else if (lock_count_next == 6'd0) begin
        locked <= 1'b0;
      end
    end
  end

endmodule
