// Tracking loop filter and lock detector driving the NCO frequency word.
module trk_loop (
  input  logic               clk,
  input  logic               rst_n,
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
  // 7 smp_clk cycles: trim select, trim product, reference I out, reference Q out, loop
  // product, frequency word, phase accumulator.

  // PHASE ERROR PRODUCTS
  logic signed [15:0] phase_error;
  logic signed [8:0]  kp_low;
  logic signed [8:0]  kp_high;
  logic signed [8:0]  ki_low;
  logic signed [8:0]  ki_high;
  logic signed [23:0] proportional_low;
  logic signed [23:0] proportional_high;
  logic signed [23:0] integral_low;
  logic signed [23:0] integral_high;

  // The Q mixer takes -sin, so a lagging NCO gives a positive reference Q. Q itself is the
  // error that raises the word, and the loop settles with reference I positive.
  assign phase_error = ref_q;
  assign kp_low = {1'b0, loop_kp[7:0]};
  assign kp_high = {1'b0, loop_kp[15:8]};
  assign ki_low = {1'b0, loop_ki[7:0]};
  assign ki_high = {1'b0, loop_ki[15:8]};

  // The products follow the error every cycle because the error holds for a whole decimation period.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proportional_low <= '0;
      proportional_high <= '0;
      integral_low <= '0;
      integral_high <= '0;
    end else begin
      proportional_low <= 24'(phase_error) * 24'(kp_low);
      proportional_high <= 24'(phase_error) * 24'(kp_high);
      integral_low <= 24'(phase_error) * 24'(ki_low);
      integral_high <= 24'(phase_error) * 24'(ki_high);
    end
  end

  // UPDATE STROBES
  logic update_pending;
  logic lock_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_pending <= 1'b0;
      lock_pending <= 1'b0;
    end else begin
      update_pending <= ref_valid && track && loop_enable && !seed_load;
      lock_pending <= ref_valid && track && !seed_load;
    end
  end

  // FILTER SUMS
  logic signed [39:0] proportional;
  logic signed [39:0] integral;
  logic [39:0]        accumulator;
  logic [39:0]        accumulator_next;
  logic [39:0]        update_sum;
  logic [31:0]        seed_word;

  assign proportional = {{8{proportional_high[23]}}, proportional_high, 8'b0} + 40'(proportional_low);
  assign integral = {{8{integral_high[23]}}, integral_high, 8'b0} + 40'(integral_low);
  assign accumulator_next = accumulator + integral;
  assign update_sum = accumulator + integral + proportional + {seed, 8'b0};
  assign seed_word = seed + accumulator[39:8];

  // INTEGRATOR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (!track || seed_load) begin
      accumulator <= '0;
    end else if (update_pending) begin
      accumulator <= accumulator_next;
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
    end else if (seed_load) begin
      freq_word <= seed;
      word_updated <= 1'b0;
    end else if (update_pending) begin
      freq_word <= 32'(update_sum >> 8);
      word_updated <= 1'b1;
    end else if (!(word_updated && loop_enable)) begin
      freq_word <= seed_word;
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
