// Test times conjugate reference, accumulated and scaled over one measurement point.
module trk_ratio (
  input  logic        clk,              // core_clk_gated
  input  logic        rst_n,            // core_rst_sync_n
  input  logic        scan_mode,

  // WORD BUS
  input  logic        sample_valid,
  input  logic [64:0] sample_word,      // {gap, test_i, test_q, ref_i, ref_q}

  // POINT CONTROL
  input  logic [4:0]  samples_log2,     // 4 to 16, held during a measurement
  input  logic        point_start,      // pulse: open a point on the next word, or queue it
  input  logic        point_first,      // sampled with point_start
  input  logic        point_last,       // sampled with point_start
  input  logic        point_abort,
  output logic        point_ready,      // no point is queued
  output logic        point_accepting,  // the word now on the bus is taken
  output logic        point_done,       // pulse after both rows are written

  // RESULT ROWS
  output logic        row_valid,
  output logic [63:0] row_data          // {tuser[1:0], tlast, value[47:0] sign-extended to 61 bits}
);

  // point state
  logic        armed;
  logic        open;
  logic        restarted;
  logic        first_point;
  logic        last_point;
  logic        queued;
  logic        queued_first;
  logic        queued_last;
  logic        row_restarted;
  logic        row_first;
  logic        row_last;
  logic        point_end;
  logic [16:0] word_count;
  logic [16:0] word_count_next;
  logic [16:0] point_length;
  logic        accept;
  logic        word_gap;
  logic        word_clear;
  logic        word_final;

  // word queue
  logic        current_valid;
  logic [63:0] current_word;
  logic        current_clear;
  logic        current_final;
  logic        waiting_valid;
  logic [63:0] waiting_word;
  logic        waiting_clear;
  logic        waiting_final;
  logic [1:0]  issue_index;
  logic        advance;

  // multiplier pipeline
  logic signed [15:0] operand_test;
  logic signed [15:0] operand_ref;
  logic signed [15:0] test_i;
  logic signed [15:0] test_q;
  logic signed [15:0] ref_i;
  logic signed [15:0] ref_q;
  logic               operand_valid;
  logic [1:0]         operand_index;
  logic               operand_clear;
  logic               operand_final;
  logic signed [23:0] partial_high;     // operand_test x ref bits 15-8
  logic signed [23:0] partial_low;      // operand_test x ref bits 7-0
  logic               partial_valid;
  logic [1:0]         partial_index;
  logic               partial_clear;
  logic               partial_final;
  logic signed [31:0] product;
  logic               product_valid;
  logic [1:0]         product_index;
  logic               product_clear;
  logic               product_final;

  // accumulators
  logic signed [47:0] sum_real;
  logic signed [47:0] sum_imag;
  logic signed [47:0] product_extended;
  logic signed [47:0] addend;
  logic               subtract;

  // rows
  logic [1:0]         row_phase;        // 1: real row next, 2: imaginary row next
  logic [3:0]         scale_shift;
  logic signed [47:0] scale_input;
  logic signed [47:0] scaled;
  logic               rows_written;
  logic [63:0]        row_real;
  logic [63:0]        row_imaginary;

  // clock gates
  logic               point_load;
  logic               point_clk;
  logic               waiting_load;
  logic               operand_load;
  logic               operand_clk;
  logic               partial_load;
  logic [1:0]         partial_clk;      // 1: high, 0: low
  logic               product_load;
  logic               product_clk;
  logic               real_low_load;
  logic               real_low_clk;
  logic               imag_low_load;
  logic               imag_low_clk;
  logic               high_addend_load;
  logic               high_addend_clk;
  logic               real_high_load;
  logic               real_high_clk;
  logic               imag_high_load;
  logic               imag_high_clk;
  logic               row_load;

  // POINT BOOKKEEPING
  // The bookkeeping is done when the word arrives, so a word that waits in the queue
  // has already been counted and the drop count in the sequencer stays exact.
  assign point_accepting = armed | open;
  assign point_ready = ~queued;
  assign accept = sample_valid & point_accepting & ~point_abort;
  assign word_gap = sample_word[64];
  assign point_length = 17'd1 << samples_log2;

  // An abort drops the queue and the final flags in the pipeline, so a partial point
  // never reaches the rows. Rows already started are finished to keep them paired.

  // A gap word restarts the point and counts as its first word. Every point that holds a
  // gap word is marked, also one whose first word carries the flag, because the words
  // before it may come from a front end that has been cleared since.
  assign word_clear = armed | word_gap;
  assign word_count_next = word_clear ? 17'd1 : word_count + 17'd1;
  assign word_final = (word_count_next == point_length);
  assign point_end = accept & word_final;

  assign point_load = point_abort || point_start || accept;

  trk_clock_gate u_point_gate (
    .clk         (clk),
    .enable      (point_load),
    .test_enable (scan_mode),
    .gclk        (point_clk)
  );

  // A point started while another takes words waits in the queue and is armed on the edge
  // that takes the last word, so the word after it is never dropped. The flags of the rows
  // are kept from that edge on, since the next point's flags replace the live ones.
  always_ff @(posedge point_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      open <= 1'b0;
      restarted <= 1'b0;
      first_point <= 1'b0;
      last_point <= 1'b0;
      queued <= 1'b0;
      queued_first <= 1'b0;
      queued_last <= 1'b0;
      row_restarted <= 1'b0;
      row_first <= 1'b0;
      row_last <= 1'b0;
      word_count <= '0;
    end else if (point_abort) begin
      armed <= 1'b0;
      open <= 1'b0;
      queued <= 1'b0;
    end else begin
      if (accept) begin
        armed <= 1'b0;
        open <= ~word_final;
        word_count <= word_count_next;
        if (word_gap) begin
          restarted <= 1'b1;
        end
      end

      if (point_end) begin
        row_restarted <= restarted;
        row_first <= first_point;
        row_last <= last_point;
      end

      if (point_start && (point_end || !(armed || open))) begin
        armed <= 1'b1;
        open <= 1'b0;
        restarted <= 1'b0;
        first_point <= point_first;
        last_point <= point_last;
      end else if (point_start) begin
        queued <= 1'b1;
        queued_first <= point_first;
        queued_last <= point_last;
      end else if (point_end && queued) begin
        armed <= 1'b1;
        open <= 1'b0;
        restarted <= 1'b0;
        first_point <= queued_first;
        last_point <= queued_last;
        queued <= 1'b0;
      end
    end
  end

  // WORD QUEUE
  // Words are normally at least 20 cycles apart, but two can arrive back to back after
  // standby, so one word may wait while the one before it is still being issued.
  assign advance = current_valid & (issue_index == 2'd3);

  // The current word stays on the unit clock, because it loads in every cycle while the
  // queue is empty and a gate would close only in the three issue cycles of each word. The
  // two waiting flags stay with it, since both gates of the waiting word are full.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_word <= '0;
      current_clear <= 1'b0;
      current_final <= 1'b0;
      waiting_valid <= 1'b0;
      waiting_clear <= 1'b0;
      waiting_final <= 1'b0;
      issue_index <= '0;
    end else if (point_abort) begin
      current_valid <= 1'b0;
      waiting_valid <= 1'b0;
      issue_index <= '0;
    end else begin
      if (current_valid) begin
        issue_index <= issue_index + 2'd1;
      end

      if (!current_valid || (advance && !waiting_valid)) begin
        current_valid <= accept;
        current_word <= sample_word[63:0];
        current_clear <= word_clear;
        current_final <= word_final;
      end else if (advance) begin
        current_word <= waiting_word;
        current_clear <= waiting_clear;
        current_final <= waiting_final;
      end

      if (accept && current_valid && !(advance && !waiting_valid)) begin
        waiting_valid <= 1'b1;
        waiting_clear <= word_clear;
        waiting_final <= word_final;
      end else if (advance) begin
        waiting_valid <= 1'b0;
      end
    end
  end

  // waiting word
  assign waiting_load = accept && current_valid && !(advance && !waiting_valid);

  for (genvar half = 0; half < 2; half++) begin : g_waiting
    logic        waiting_clk;
    logic [31:0] waiting_half;

    trk_clock_gate u_waiting_gate (
      .clk         (clk),
      .enable      (waiting_load),
      .test_enable (scan_mode),
      .gclk        (waiting_clk)
    );

    always_ff @(posedge waiting_clk or negedge rst_n) begin
      if (!rst_n) begin
        waiting_half <= '0;
      end else if (!point_abort) begin
        if (accept && current_valid && !(advance && !waiting_valid)) begin
          waiting_half <= sample_word[32 * half +: 32];
        end
      end
    end

    assign waiting_word[32 * half +: 32] = waiting_half;
  end

  // OPERAND SELECT
  assign test_i = current_word[63:48];
  assign test_q = current_word[47:32];
  assign ref_i = current_word[31:16];
  assign ref_q = current_word[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_index <= '0;
      operand_clear <= 1'b0;
      operand_final <= 1'b0;
    end else begin
      operand_valid <= current_valid & ~point_abort;
      operand_index <= issue_index;
      operand_clear <= current_clear;
      operand_final <= current_final & ~point_abort;
    end
  end

  assign operand_load = current_valid;

  trk_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (scan_mode),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_test <= '0;
      operand_ref <= '0;
    end else begin
      if (current_valid) begin
        case (issue_index)
          2'd0: begin
            operand_test <= test_i;
            operand_ref <= ref_i;
          end
          2'd1: begin
            operand_test <= test_q;
            operand_ref <= ref_q;
          end
          2'd2: begin
            operand_test <= test_q;
            operand_ref <= ref_i;
          end
          default: begin
            operand_test <= test_i;
            operand_ref <= ref_q;
          end
        endcase
      end
    end
  end

  // MULTIPLIER
  // The 16 x 16 product is split into two 16 x 8 halves and added in the next stage
  // to keep each stage well inside the core period at the slow corner.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_index <= '0;
      partial_clear <= 1'b0;
      partial_final <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
      partial_index <= operand_index;
      partial_clear <= operand_clear;
      partial_final <= operand_final & ~point_abort;
    end
  end

  assign partial_load = operand_valid;

  for (genvar half = 0; half < 2; half++) begin : g_partial
    trk_clock_gate u_partial_gate (
      .clk         (clk),
      .enable      (partial_load),
      .test_enable (scan_mode),
      .gclk        (partial_clk[half])
    );
  end

  always_ff @(posedge partial_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      partial_high <= '0;
    end else begin
      if (operand_valid) begin
        partial_high <= operand_test * $signed(operand_ref[15:8]);
      end
    end
  end

  always_ff @(posedge partial_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      partial_low <= '0;
    end else begin
      if (operand_valid) begin
        partial_low <= operand_test * $signed({1'b0, operand_ref[7:0]});
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_index <= '0;
      product_clear <= 1'b0;
      product_final <= 1'b0;
    end else begin
      product_valid <= partial_valid;
      product_index <= partial_index;
      product_clear <= partial_clear;
      product_final <= partial_final & ~point_abort;
    end
  end

  assign product_load = partial_valid;

  trk_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (scan_mode),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      if (partial_valid) begin
        product <= (32'(partial_high) <<< 8) + 32'(partial_low);
      end
    end
  end

  // ACCUMULATE
  // Products in order: tI*rI and tQ*rQ add to the real sum, tQ*rI adds to and tI*rQ
  // subtracts from the imaginary sum. A clear word loads its first product instead.
  // The subtraction adds the inverted product with a carry in, so no separate negation
  // sits in front of the adders.
  // Each 48-bit sum is kept as two 24-bit halves. The upper half takes its part of the
  // addend and the carry of the lower half one cycle later, which is still before the
  // rows read the sums or the next point clears them.
  logic [23:0] real_low;
  logic [23:0] real_high;
  logic [23:0] imag_low;
  logic [23:0] imag_high;
  logic        low_real;
  logic        low_clear;
  logic [23:0] low_base;
  logic [24:0] low_sum;
  logic        high_valid;
  logic        high_real;
  logic        high_clear;
  logic        high_carry;
  logic [23:0] high_addend;
  logic [23:0] high_base;
  logic [23:0] high_sum;

  assign subtract = (product_index == 2'd3);
  assign product_extended = {{16{product[31]}}, product};
  assign addend = subtract ? ~product_extended : product_extended;
  assign low_real = ~product_index[1];
  assign low_clear = product_clear & ~product_index[0];
  assign low_base = low_clear ? 24'd0 : (low_real ? real_low : imag_low);
  assign low_sum = {1'b0, low_base} + {1'b0, addend[23:0]} + 25'(subtract);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_valid <= 1'b0;
    end else begin
      high_valid <= product_valid;
    end
  end

  // lower halves
  assign real_low_load = product_valid && low_real;
  assign imag_low_load = product_valid && !low_real;

  trk_clock_gate u_real_low_gate (
    .clk         (clk),
    .enable      (real_low_load),
    .test_enable (scan_mode),
    .gclk        (real_low_clk)
  );

  trk_clock_gate u_imag_low_gate (
    .clk         (clk),
    .enable      (imag_low_load),
    .test_enable (scan_mode),
    .gclk        (imag_low_clk)
  );

  always_ff @(posedge real_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      real_low <= '0;
    end else begin
      if (product_valid) begin
        if (low_real) begin
          real_low <= low_sum[23:0];
        end
      end
    end
  end

  always_ff @(posedge imag_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      imag_low <= '0;
    end else begin
      if (product_valid) begin
        if (!low_real) begin
          imag_low <= low_sum[23:0];
        end
      end
    end
  end

  // addend and carry for the upper halves
  assign high_addend_load = product_valid;

  trk_clock_gate u_high_addend_gate (
    .clk         (clk),
    .enable      (high_addend_load),
    .test_enable (scan_mode),
    .gclk        (high_addend_clk)
  );

  always_ff @(posedge high_addend_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_real <= 1'b0;
      high_clear <= 1'b0;
      high_carry <= 1'b0;
      high_addend <= '0;
    end else begin
      if (product_valid) begin
        high_real <= low_real;
        high_clear <= low_clear;
        high_carry <= low_sum[24];
        high_addend <= addend[47:24];
      end
    end
  end

  assign high_base = high_clear ? 24'd0 : (high_real ? real_high : imag_high);
  assign high_sum = high_base + high_addend + 24'(high_carry);

  // upper halves
  assign real_high_load = high_valid && high_real;
  assign imag_high_load = high_valid && !high_real;

  trk_clock_gate u_real_high_gate (
    .clk         (clk),
    .enable      (real_high_load),
    .test_enable (scan_mode),
    .gclk        (real_high_clk)
  );

  trk_clock_gate u_imag_high_gate (
    .clk         (clk),
    .enable      (imag_high_load),
    .test_enable (scan_mode),
    .gclk        (imag_high_clk)
  );

  always_ff @(posedge real_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      real_high <= '0;
    end else if (high_valid) begin
      if (high_real) begin
        real_high <= high_sum;
      end
    end
  end

  always_ff @(posedge imag_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      imag_high <= '0;
    end else if (high_valid) begin
      if (!high_real) begin
        imag_high <= high_sum;
      end
    end
  end

  assign sum_real = {real_high, real_low};
  assign sum_imag = {imag_high, imag_low};

  // RESULT ROWS
  // The average over 2^L words with 16 fraction bits is the sum shifted left by 16 - L.
  assign scale_shift = 4'(5'd16 - samples_log2);
  assign scale_input = (row_phase == 2'd1) ? sum_real : sum_imag;
  assign scaled = scale_input <<< scale_shift;

  assign row_real = {row_restarted, row_first, 1'b0, {13{scaled[47]}}, scaled};
  assign row_imaginary = {row_restarted, row_first, row_last, {13{scaled[47]}}, scaled};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_phase <= '0;
      row_valid <= 1'b0;
      rows_written <= 1'b0;
      point_done <= 1'b0;
    end else begin
      rows_written <= 1'b0;
      point_done <= rows_written;
      row_valid <= 1'b0;
      case (row_phase)
        2'd1: begin
          row_valid <= 1'b1;
          row_phase <= 2'd2;
        end
        2'd2: begin
          row_valid <= 1'b1;
          row_phase <= 2'd0;
          rows_written <= 1'b1;
        end
        default: begin
          if (product_valid && product_final && (product_index == 2'd3) && !point_abort) begin
            row_phase <= 2'd1;
          end
        end
      endcase
    end
  end

  assign row_load = (row_phase == 2'd1) || (row_phase == 2'd2);

  for (genvar half = 0; half < 2; half++) begin : g_row
    logic        row_clk;
    logic [31:0] row_half;

    trk_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_load),
      .test_enable (scan_mode),
      .gclk        (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        row_half <= '0;
      end else begin
        case (row_phase)
          2'd1: begin
            row_half <= row_real[32 * half +: 32];
          end
          2'd2: begin
            row_half <= row_imaginary[32 * half +: 32];
          end
          default: begin
          end
        endcase
      end
    end

    assign row_data[32 * half +: 32] = row_half;
  end

endmodule
