// Decimation counter and gain trim shared by the four CIC decimators.
module trk_cic_trim (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,
  input  logic [8:0]         decimation,
  input  logic [4:0]         cic_shift,
  input  logic [15:0]        gain_trim,
  input  logic               settle_restart,
  output logic               decimate,
  input  logic [41:0]        comb_ref_i,
  input  logic [41:0]        comb_ref_q,
  input  logic [41:0]        comb_test_i,
  input  logic [41:0]        comb_test_q,
  output logic               ref_valid,
  output logic               word_valid,
  output logic signed [15:0] ref_i,
  output logic signed [15:0] ref_q,
  output logic signed [15:0] test_i,
  output logic signed [15:0] test_q
);

  // DECIMATION COUNTER
  // The counter counts down and reloads, so a new ratio takes effect at the end of the current period.
  // After reset or a settle restart the first strobe is silent: it only loads the comb delays. It is
  // raised on the sixth edge after reset and on the eighth edge after the one that takes the restart,
  // once the first sample made with the new settings has reached the integrators. The third output
  // after either event then holds no earlier sample, and its comb delays are one ratio apart.
  // The shift and the trim are taken at the strobe, so all four values of a word use one setting.
  logic [7:0]  count;
  logic        silent;
  logic        output_strobe;
  logic [4:0]  word_shift;
  logic [15:0] word_trim;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 8'd5;
      silent <= 1'b1;
      decimate <= 1'b0;
      output_strobe <= 1'b0;
    end else if (settle_restart) begin
      count <= 8'd7;
      silent <= 1'b1;
      decimate <= 1'b0;
      output_strobe <= 1'b0;
    end else if (count == 8'd0) begin
      count <= 8'(decimation - 9'd1);
      silent <= 1'b0;
      decimate <= 1'b1;
      output_strobe <= !silent;
    end else begin
      count <= count - 8'd1;
      decimate <= 1'b0;
      output_strobe <= 1'b0;
    end
  end

  // WORD SETTING CLOCK GATE
  // The gates are open during reset too. A reset held low from time zero has no falling edge,
  // so a simulation loads the reset values only on clock edges.
  logic word_setting_load;
  logic word_setting_clk;

  assign word_setting_load = !rst_n || (!settle_restart && count == 8'd0);

  trk_clock_gate u_word_setting_gate (
    .clk         (clk),
    .enable      (word_setting_load),
    .test_enable (scan_mode),
    .gclk        (word_setting_clk)
  );

  always_ff @(posedge word_setting_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_shift <= 5'd12;
      word_trim <= 16'h4000;
    end else if (!settle_restart && count == 8'd0) begin
      word_shift <= cic_shift;
      word_trim <= gain_trim;
    end
  end

  // SLOT SEQUENCE
  // Bit k is high k + 1 cycles after the strobe. The comb outputs are complete at bit 3,
  // and each channel then takes three cycles to reach its output register. A restart drops
  // the word in flight, so that every word counted after a restart is made from later samples.
  logic [8:0] sequence_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_bits <= '0;
    end else if (settle_restart) begin
      sequence_bits <= '0;
    end else begin
      sequence_bits <= {sequence_bits[7:0], output_strobe};
    end
  end

  // CHANNEL SELECT
  logic [1:0]  channel;
  logic [41:0] comb_selected;

  assign channel[0] = sequence_bits[4] | sequence_bits[6];
  assign channel[1] = sequence_bits[5] | sequence_bits[6];

  always_comb begin
    case (channel)
      2'd0: comb_selected = comb_ref_i;
      2'd1: comb_selected = comb_ref_q;
      2'd2: comb_selected = comb_test_i;
      default: comb_selected = comb_test_q;
    endcase
  end

  // SHIFT AND 18-BIT SATURATION
  logic signed [41:0] comb_shifted;
  logic [24:0]        overflow_bits;
  logic signed [17:0] trim_input_next;
  logic signed [17:0] trim_input;

  assign comb_shifted = $signed(comb_selected) >>> word_shift;
  assign overflow_bits = comb_shifted[41:17];

  always_comb begin
    if ((&overflow_bits) || !(|overflow_bits)) begin
      trim_input_next = comb_shifted[17:0];
    end else if (comb_shifted[41]) begin
      trim_input_next = -18'sd131072;
    end else begin
      trim_input_next = 18'sd131071;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trim_input <= '0;
    end else begin
      trim_input <= trim_input_next;
    end
  end

  // TRIM PARTIAL PRODUCTS
  logic signed [8:0]  trim_low;
  logic signed [8:0]  trim_high;
  logic signed [25:0] product_low;
  logic signed [25:0] product_high;

  assign trim_low = {1'b0, word_trim[7:0]};
  assign trim_high = {1'b0, word_trim[15:8]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low <= '0;
      product_high <= '0;
    end else begin
      product_low <= 26'(trim_input) * 26'(trim_low);
      product_high <= 26'(trim_input) * 26'(trim_high);
    end
  end

  // ROUNDING AND 16-BIT SATURATION
  // Rounding adds 2^13 before the shift by 14, so a tie goes towards plus infinity.
  logic signed [33:0] product;
  logic signed [33:0] product_rounded;
  logic signed [19:0] trimmed;
  logic signed [15:0] trimmed_saturated;

  assign product = {product_high, 8'b0} + 34'(product_low);
  assign product_rounded = product + 34'sd8192;
  assign trimmed = 20'(product_rounded >>> 14);

  always_comb begin
    if (trimmed > 20'sd32767) begin
      trimmed_saturated = 16'sd32767;
    end else if (trimmed < -20'sd32767) begin
      trimmed_saturated = -16'sd32767;
    end else begin
      trimmed_saturated = trimmed[15:0];
    end
  end

  // OUTPUT REGISTERS
  logic       output_load;
  logic [1:0] output_clk;    // reference pair, test pair

  assign output_load = !rst_n || sequence_bits[5] || sequence_bits[6] || sequence_bits[7]
                     || sequence_bits[8];

  for (genvar gate = 0; gate < 2; gate++) begin : g_output
    trk_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (output_load),
      .test_enable (scan_mode),
      .gclk        (output_clk[gate])
    );
  end

  always_ff @(posedge output_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      ref_i <= '0;
      ref_q <= '0;
    end else begin
      if (sequence_bits[5]) begin
        ref_i <= trimmed_saturated;
      end
      if (sequence_bits[6]) begin
        ref_q <= trimmed_saturated;
      end
    end
  end

  always_ff @(posedge output_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      test_i <= '0;
      test_q <= '0;
    end else begin
      if (sequence_bits[7]) begin
        test_i <= trimmed_saturated;
      end
      if (sequence_bits[8]) begin
        test_q <= trimmed_saturated;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      ref_valid <= sequence_bits[6] && !settle_restart;
      word_valid <= sequence_bits[8] && !settle_restart;
    end
  end

endmodule
