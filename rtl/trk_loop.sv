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
  logic        integrator_ready;
  logic [39:0] word_sum;

  assign word_sum = integrator + total_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator <= '0;
      integrator_ready <= 1'b0;
    end else if (!track || seed_load || !integrator_ready) begin
      integrator <= {seed, 8'b0};
      integrator_ready <= 1'b1;
    end else if (update_pending) begin
      integrator <= integrator + integral_step;
    end
  end

  // FREQUENCY WORD
  // After an update the word keeps its proportional part until the next update. Without
  // the loop enable it falls back to the seed plus the frozen integrator.
  logic word_updated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_word <= '0;
      word_updated <= 1'b0;
    end else if (!track) begin
      freq_word <= nco_freq;
      word_updated <= 1'b0;
    end else if (seed_load || !integrator_ready) begin
      freq_word <= seed;
      word_updated <= 1'b0;
    end else if (update_pending) begin
      freq_word <= word_sum[39:8];
      word_updated <= 1'b1;
    end else if (!(word_updated && loop_enable)) begin
      freq_word <= integrator[39:8];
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
