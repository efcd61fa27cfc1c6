// In-place 512-point radix-2 FFT that completes one butterfly per clock cycle.
module trk_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        start,
  input  logic        cancel,
  input  logic        results_clear,       // the register domain is in reset
  input  logic        results_commit,      // the sweep results load on the next edge
  output logic        busy,
  output logic        done,
  output logic [11:0] fft_cycles,

  output logic        capture_read,        // read request for the next cycle
  output logic [8:0]  capture_address_a,
  output logic [8:0]  capture_address_b,
  input  logic [31:0] capture_data_a,
  input  logic [31:0] capture_data_b,

  output logic        bank0_csb0,
  output logic        bank0_web0,
  output logic [3:0]  bank0_wmask0,
  output logic [7:0]  bank0_addr0,
  output logic [31:0] bank0_din0,
  output logic        bank0_csb1,
  output logic [7:0]  bank0_addr1,
  input  logic [31:0] bank0_dout1,

  output logic        bank1_csb0,
  output logic        bank1_web0,
  output logic [3:0]  bank1_wmask0,
  output logic [7:0]  bank1_addr0,
  output logic [31:0] bank1_din0,
  output logic        bank1_csb1,
  output logic [7:0]  bank1_addr1,
  input  logic [31:0] bank1_dout1,

  output logic        twiddle_csb1,
  output logic [7:0]  twiddle_addr1,
  input  logic [31:0] twiddle_dout1,

  input  logic        power_request,
  input  logic [8:0]  power_bin,
  output logic        power_valid,
  output logic [31:0] power_value
);

  // BUTTERFLY ADDRESSES
  // Stages run from 0 to 8 and butterflies from 0 to 255. The two operands of
  // stage s are 2^s apart, and butterfly_span gives that distance in rows.
  function automatic logic [8:0] butterfly_top(input logic [3:0] stage, input logic [7:0] index);
    logic [7:0] low_mask;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      low_mask[bit_index] = (4'(bit_index) < stage);
    end
    butterfly_top = {index & ~low_mask, 1'b0} | {1'b0, index & low_mask};
  endfunction

  function automatic logic [7:0] butterfly_span(input logic [3:0] stage);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      butterfly_span[bit_index] = (stage == 4'(bit_index + 1));
    end
  endfunction

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      saturate = 16'h7fff;
    end else if (value < -18'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // ISSUE COUNTER
  logic       issue_active;
  logic [3:0] issue_stage;
  logic [7:0] issue_index;
  logic       issue_last;

  assign issue_last = (issue_stage == 4'd8) && (issue_index == 8'd255);

  logic issue_load;
  logic issue_clk;

  assign issue_load = cancel || (start && !busy) || issue_active;

  trk_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_mode),
    .gclk        (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_stage <= '0;
      issue_index <= '0;
    end else if (cancel) begin
      issue_active <= 1'b0;
    end else if (start && !busy) begin
      issue_active <= 1'b1;
      issue_stage <= '0;
      issue_index <= '0;
    end else if (issue_active) begin
      issue_index <= issue_index + 8'd1;
      if (issue_index == 8'd255) begin
        issue_stage <= issue_stage + 4'd1;
      end
      if (issue_last) begin
        issue_active <= 1'b0;
      end
    end
  end

  // READ REQUESTS
  logic [8:0] read_top;
  logic [7:0] read_bottom;
  logic       read_parity;
  logic [7:0] read_twiddle;
  logic       fft_read;
  logic       bank_read;
  logic       power_read;
  logic       power_parity;
  logic       bank0_read;
  logic       bank1_read;
  logic [7:0] bank0_row;
  logic [7:0] bank1_row;

  assign read_top = butterfly_top(issue_stage, issue_index);
  assign read_bottom = read_top[8:1] | butterfly_span(issue_stage);
  assign read_parity = ^read_top;
  assign read_twiddle = 8'({issue_index, 8'd0} >> issue_stage);

  assign fft_read = issue_active;
  assign bank_read = issue_active && (issue_stage != 4'd0);
  assign power_read = power_request && !busy;
  assign power_parity = ^power_bin;

  assign bank0_read = bank_read || (power_read && !power_parity);
  assign bank1_read = bank_read || (power_read && power_parity);
  assign bank0_row = power_read ? power_bin[8:1] : (read_parity ? read_bottom : read_top[8:1]);
  assign bank1_row = power_read ? power_bin[8:1] : (read_parity ? read_top[8:1] : read_bottom);

  // Stage 0 takes its operands in bit-reversed order, and bit 0 of both
  // addresses is 0 and 1, so the reversed addresses differ only in bit 8.
  logic [7:0] issue_reversed;

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      issue_reversed[bit_index] = issue_index[7 - bit_index];
    end
  end

  assign capture_read = issue_active && (issue_stage == 4'd0);
  assign capture_address_a = {1'b0, issue_reversed};
  assign capture_address_b = {1'b1, issue_reversed};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_csb1 <= 1'b1;
      bank1_csb1 <= 1'b1;
      twiddle_csb1 <= 1'b1;
      bank0_addr1 <= '0;
      bank1_addr1 <= '0;
      twiddle_addr1 <= '0;
    end else begin
      bank0_csb1 <= !bank0_read;
      bank1_csb1 <= !bank1_read;
      twiddle_csb1 <= !fft_read;
      bank0_addr1 <= bank0_row;
      bank1_addr1 <= bank1_row;
      twiddle_addr1 <= read_twiddle;
    end
  end

  // OPERAND CONTROL
  // Index 0 is the cycle in which the address is at the macro, index 2 the
  // cycle in which its data sits in the read registers.
  logic [2:0] operand_valid;
  logic [2:0] operand_capture;
  logic [2:0] operand_swap;
  logic [2:0] operand_power;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= '0;
      operand_capture <= '0;
      operand_swap <= '0;
      operand_power <= '0;
    end else begin
      operand_valid <= {operand_valid[1:0], (fft_read && !cancel) || power_read};
      operand_capture <= {operand_capture[1:0], capture_read};
      operand_swap <= {operand_swap[1:0], power_read ? !power_parity : read_parity};
      operand_power <= {operand_power[1:0], power_read};
      if (cancel) begin
        operand_valid <= '0;
      end
    end
  end

  // READ DATA
  logic [31:0] bank0_data;
  logic [31:0] bank1_data;
  logic [31:0] twiddle_data;

  always_ff @(posedge clk) begin
    bank0_data <= bank0_dout1;
    bank1_data <= bank1_dout1;
    twiddle_data <= twiddle_dout1;
  end

  // OPERAND SELECT
  // For a power request w is b with its halves swapped, so the imaginary
  // output b_re * w_im + b_im * w_re is re^2 + im^2 with no negation.
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_w;

  assign operand_a = operand_capture[2] ? capture_data_a : (operand_swap[2] ? bank1_data : bank0_data);
  assign operand_b = operand_capture[2] ? capture_data_b : (operand_swap[2] ? bank0_data : bank1_data);
  assign operand_w = operand_power[2] ? {operand_b[15:0], operand_b[31:16]} : twiddle_data;

  // MULTIPLY STAGE 1
  // Each 16 x 16 product is split on the twiddle byte boundary into a signed
  // high part and an unsigned low part, added back in stage 2.
  logic signed [24:0] b_re;
  logic signed [24:0] b_im;
  logic signed [24:0] w_re_high;
  logic signed [24:0] w_re_low;
  logic signed [24:0] w_im_high;
  logic signed [24:0] w_im_low;

  assign b_re = 25'($signed(operand_b[31:16]));
  assign b_im = 25'($signed(operand_b[15:0]));
  assign w_re_high = 25'($signed(operand_w[31:24]));
  assign w_re_low = 25'($signed({1'b0, operand_w[23:16]}));
  assign w_im_high = 25'($signed(operand_w[15:8]));
  assign w_im_low = 25'($signed({1'b0, operand_w[7:0]}));

  logic signed [24:0] product_re_re_high;
  logic signed [24:0] product_re_re_low;
  logic signed [24:0] product_im_im_high;
  logic signed [24:0] product_im_im_low;
  logic signed [24:0] product_re_im_high;
  logic signed [24:0] product_re_im_low;
  logic signed [24:0] product_im_re_high;
  logic signed [24:0] product_im_re_low;
  logic [31:0]        stage1_a;
  logic               stage1_valid;
  logic               stage1_power;

  always_ff @(posedge clk) begin
    product_re_re_high <= b_re * w_re_high;
    product_re_re_low <= b_re * w_re_low;
    product_im_im_high <= b_im * w_im_high;
    product_im_im_low <= b_im * w_im_low;
    product_re_im_high <= b_re * w_im_high;
    product_re_im_low <= b_re * w_im_low;
    product_im_re_high <= b_im * w_re_high;
    product_im_re_low <= b_im * w_re_low;
    stage1_a <= operand_a;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_power <= 1'b0;
    end else begin
      stage1_valid <= operand_valid[2] && !cancel;
      stage1_power <= operand_power[2];
    end
  end

  // MULTIPLY STAGE 2
  logic signed [32:0] term_re_re;
  logic signed [32:0] term_im_im;
  logic signed [32:0] term_re_im;
  logic signed [32:0] term_im_re;
  logic signed [32:0] stage2_re;
  logic signed [32:0] stage2_im;
  logic [31:0]        stage2_a;
  logic               stage2_valid;

  assign term_re_re = (33'(product_re_re_high) <<< 8) + 33'(product_re_re_low);
  assign term_im_im = (33'(product_im_im_high) <<< 8) + 33'(product_im_im_low);
  assign term_re_im = (33'(product_re_im_high) <<< 8) + 33'(product_re_im_low);
  assign term_im_re = (33'(product_im_re_high) <<< 8) + 33'(product_im_re_low);

  always_ff @(posedge clk) begin
    stage2_re <= term_re_re - term_im_im;
    stage2_im <= term_re_im + term_im_re;
    stage2_a <= stage1_a;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      power_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid && !stage1_power && !cancel;
      power_valid <= stage1_valid && stage1_power;
    end
  end

  assign power_value = stage2_im[31:0];

  // BUTTERFLY SUM
  // (a * 2^15 +- t + 2^15) >>> 16 is formed from the top 18 bits of t. The low
  // 15 bits of t never reach the result, except that -t carries one into bit 15
  // when they are all zero.
  logic signed [17:0] t_re_high;
  logic signed [17:0] t_im_high;
  logic               t_re_low_zero;
  logic               t_im_low_zero;
  logic signed [18:0] x_re_sum;
  logic signed [18:0] x_im_sum;
  logic signed [18:0] y_re_sum;
  logic signed [18:0] y_im_sum;
  logic [31:0]        x_word;
  logic [31:0]        y_word;

  assign t_re_high = stage2_re[32:15];
  assign t_im_high = stage2_im[32:15];
  assign t_re_low_zero = (stage2_re[14:0] == 15'd0);
  assign t_im_low_zero = (stage2_im[14:0] == 15'd0);

  assign x_re_sum = 19'($signed(stage2_a[31:16])) + 19'(t_re_high) + 19'sd1;
  assign x_im_sum = 19'($signed(stage2_a[15:0])) + 19'(t_im_high) + 19'sd1;
  assign y_re_sum = 19'($signed(stage2_a[31:16])) - 19'(t_re_high) + 19'($signed({1'b0, t_re_low_zero}));
  assign y_im_sum = 19'($signed(stage2_a[15:0])) - 19'(t_im_high) + 19'($signed({1'b0, t_im_low_zero}));

  assign x_word = {saturate(18'(x_re_sum >>> 1)), saturate(18'(x_im_sum >>> 1))};
  assign y_word = {saturate(18'(y_re_sum >>> 1)), saturate(18'(y_im_sum >>> 1))};

  // WRITE COUNTER
  // The write counter walks the issue order again, one step per result, so no
  // address has to travel down the pipeline.
  logic [3:0] write_stage;
  logic [7:0] write_index;
  logic       write_last;
  logic [8:0] write_top;
  logic [7:0] write_bottom;
  logic       write_parity;

  assign write_top = butterfly_top(write_stage, write_index);
  assign write_bottom = write_top[8:1] | butterfly_span(write_stage);
  assign write_parity = ^write_top;

  logic write_counter_load;
  logic write_counter_clk;

  assign write_counter_load = (start && !busy) || stage2_valid;

  trk_clock_gate u_write_counter_gate (
    .clk         (clk),
    .enable      (write_counter_load),
    .test_enable (scan_mode),
    .gclk        (write_counter_clk)
  );

  always_ff @(posedge write_counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_stage <= '0;
      write_index <= '0;
    end else if (start && !busy) begin
      write_stage <= '0;
      write_index <= '0;
    end else if (stage2_valid) begin
      write_index <= write_index + 8'd1;
      if (write_index == 8'd255) begin
        write_stage <= write_stage + 4'd1;
      end
    end
  end

  // WRITE BACK
  assign bank0_web0 = 1'b0;
  assign bank1_web0 = 1'b0;
  assign bank0_wmask0 = 4'hf;
  assign bank1_wmask0 = 4'hf;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_csb0 <= 1'b1;
      bank1_csb0 <= 1'b1;
      bank0_addr0 <= '0;
      bank1_addr0 <= '0;
      write_last <= 1'b0;
    end else begin
      bank0_csb0 <= !stage2_valid;
      bank1_csb0 <= !stage2_valid;
      bank0_addr0 <= write_parity ? write_bottom : write_top[8:1];
      bank1_addr0 <= write_parity ? write_top[8:1] : write_bottom;
      write_last <= stage2_valid && (write_stage == 4'd8) && (write_index == 8'd255);
    end
  end

  always_ff @(posedge clk) begin
    bank0_din0 <= write_parity ? y_word : x_word;
    bank1_din0 <= write_parity ? x_word : y_word;
  end

  // STATUS AND CYCLE COUNT
  // The count runs from the cycle in which the first read address is at the
  // macros to the cycle in which the last write is, on the gated clock.
  logic [11:0] cycle_count;
  logic        in_flight;

  assign in_flight = (operand_valid != 3'd0) || stage1_valid || stage2_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= write_last && !cancel;
      if (cancel || write_last) begin
        busy <= 1'b0;
      end else if (start) begin
        busy <= 1'b1;
      end
    end
  end

  logic cycle_count_load;
  logic cycle_count_clk;

  assign cycle_count_load = (start && !busy) || (busy && in_flight);

  trk_clock_gate u_cycle_count_gate (
    .clk         (clk),
    .enable      (cycle_count_load),
    .test_enable (scan_mode),
    .gclk        (cycle_count_clk)
  );

  always_ff @(posedge cycle_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      if (start && !busy) begin
        cycle_count <= '0;
      end else if (busy && in_flight) begin
        cycle_count <= cycle_count + 12'd1;
      end
    end
  end

  // The length is a sweep result. It is kept without reset when the transform ends and
  // copied to FFT_CYCLES with the other results at the end of the sweep.
  logic [11:0] transform_cycles;
  logic        transform_cycles_clk;
  logic        fft_cycles_load;
  logic        fft_cycles_clk;

  trk_clock_gate u_transform_cycles_gate (
    .clk         (clk),
    .enable      (write_last),
    .test_enable (scan_mode),
    .gclk        (transform_cycles_clk)
  );

  always_ff @(posedge transform_cycles_clk) begin
    if (write_last) begin
      transform_cycles <= cycle_count + 12'd1;
    end
  end

  assign fft_cycles_load = results_clear || results_commit;

  trk_clock_gate u_fft_cycles_gate (
    .clk         (clk),
    .enable      (fft_cycles_load),
    .test_enable (scan_mode),
    .gclk        (fft_cycles_clk)
  );

  always_ff @(posedge fft_cycles_clk) begin
    if (results_clear) begin
      fft_cycles <= '0;
    end else if (results_commit) begin
      fft_cycles <= transform_cycles;
    end
  end

endmodule
