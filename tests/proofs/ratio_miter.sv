// Compares the ratio unit with a mutated copy at every port, from reset.
module ratio_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_mode,
  input logic        sample_valid,
  input logic [64:0] sample_word,
  input logic [4:0]  samples_log2,
  input logic        point_start,
  input logic        point_first,
  input logic        point_last,
  input logic        point_abort
);

  logic        started = 1'b0;
  logic        unit_rst_n;
  logic        original_accepting;
  logic        original_done;
  logic        original_row_valid;
  logic [63:0] original_row_data;
  logic        mutant_accepting;
  logic        mutant_done;
  logic        mutant_row_valid;
  logic [63:0] mutant_row_data;

  // RESET IN THE FIRST CYCLE
  always_ff @(posedge clk) started <= 1'b1;

  assign unit_rst_n = rst_n & started;

  // UNITS
  trk_ratio u_original (
    .clk, .rst_n(unit_rst_n), .scan_mode, .sample_valid, .sample_word, .samples_log2, .point_start,
    .point_first, .point_last, .point_abort, .point_accepting(original_accepting),
    .point_done(original_done), .row_valid(original_row_valid), .row_data(original_row_data)
  );

  trk_ratio_mutant u_mutant (
    .clk, .rst_n(unit_rst_n), .scan_mode, .sample_valid, .sample_word, .samples_log2, .point_start,
    .point_first, .point_last, .point_abort, .point_accepting(mutant_accepting),
    .point_done(mutant_done), .row_valid(mutant_row_valid), .row_data(mutant_row_data)
  );

  // PORTS
  always_comb begin
    if (started) begin
      assert ({mutant_accepting, mutant_done, mutant_row_valid, mutant_row_data} ==
              {original_accepting, original_done, original_row_valid, original_row_data});
    end
  end

`ifdef FINAL_TOGGLE
  // FINAL FLAG INVARIANT
  // The copy inverts current_final in every cycle that holds the word and reads it inverted, so the
  // flag of a word in the queue is the original's flag exclusive-OR the lowest bit of the issue index.
  // Products 1 and 3 therefore carry the original's final flag, and the rows start on product 3 only.
  // Every other register is the same in both units.
  logic same_registers;
  logic same_flags;

  assign same_registers =
    (u_mutant.armed == u_original.armed) && (u_mutant.open == u_original.open) &&
    (u_mutant.restarted == u_original.restarted) && (u_mutant.first_point == u_original.first_point) &&
    (u_mutant.last_point == u_original.last_point) && (u_mutant.word_count == u_original.word_count) &&
    (u_mutant.current_valid == u_original.current_valid) && (u_mutant.current_word == u_original.current_word) &&
    (u_mutant.current_clear == u_original.current_clear) && (u_mutant.waiting_valid == u_original.waiting_valid) &&
    (u_mutant.waiting_word == u_original.waiting_word) && (u_mutant.waiting_clear == u_original.waiting_clear) &&
    (u_mutant.waiting_final == u_original.waiting_final) && (u_mutant.issue_index == u_original.issue_index) &&
    (u_mutant.operand_valid == u_original.operand_valid) && (u_mutant.operand_index == u_original.operand_index) &&
    (u_mutant.operand_clear == u_original.operand_clear) && (u_mutant.operand_test == u_original.operand_test) &&
    (u_mutant.operand_ref == u_original.operand_ref) && (u_mutant.partial_valid == u_original.partial_valid) &&
    (u_mutant.partial_index == u_original.partial_index) && (u_mutant.partial_clear == u_original.partial_clear) &&
    (u_mutant.partial_high == u_original.partial_high) && (u_mutant.partial_low == u_original.partial_low) &&
    (u_mutant.product_valid == u_original.product_valid) && (u_mutant.product_index == u_original.product_index) &&
    (u_mutant.product_clear == u_original.product_clear) && (u_mutant.product == u_original.product) &&
    (u_mutant.real_low == u_original.real_low) && (u_mutant.real_high == u_original.real_high) &&
    (u_mutant.imag_low == u_original.imag_low) && (u_mutant.imag_high == u_original.imag_high) &&
    (u_mutant.high_valid == u_original.high_valid) && (u_mutant.high_real == u_original.high_real) &&
    (u_mutant.high_clear == u_original.high_clear) && (u_mutant.high_carry == u_original.high_carry) &&
    (u_mutant.high_addend == u_original.high_addend) && (u_mutant.row_phase == u_original.row_phase) &&
    (u_mutant.row_valid == u_original.row_valid) && (u_mutant.rows_written == u_original.rows_written) &&
    (u_mutant.point_done == u_original.point_done) && (u_mutant.row_data == u_original.row_data);

  assign same_flags =
    (u_original.current_valid | (u_original.issue_index == 2'd0)) &
    (~u_original.current_valid | (u_mutant.current_final == (u_original.current_final ^ u_original.issue_index[0]))) &
    (~(u_original.operand_valid & u_original.operand_index[0]) | (u_mutant.operand_final == u_original.operand_final)) &
    (~(u_original.partial_valid & u_original.partial_index[0]) | (u_mutant.partial_final == u_original.partial_final)) &
    (~(u_original.product_valid & u_original.product_index[0]) | (u_mutant.product_final == u_original.product_final));

  always_comb begin
    if (started) begin
      assert (same_registers && same_flags);
    end
  end
`endif

`ifdef ABORT_PRODUCT
  // ABORT PRODUCT INVARIANT
  // The copy also issues the product of the word that an abort meets. That product carries no final
  // flag and reaches only the sums, and the first word taken after the abort clears them, so a sum of
  // the copy may differ only until the clearing product of such a word has passed. The entries of the
  // queue and pipeline are walked from the oldest (upper-half stage, 0) to the youngest (waiting word,
  // 5). Every product that adds to a differing sum, and every last product of a final word, must find
  // a clearing product for that sum ahead of it and behind every extra product, and so must an open
  // point. With the facts on the order of the pipeline this closes in one step of induction.
  logic [3:0] extra;              // copy only: 0 operand, 1 partial, 2 product, 3 upper-half stage
  logic       same_registers;
  logic       same_data;
  logic       pipeline_ordered;
  logic       extra_placed;
  logic       real_differs;
  logic       imaginary_differs;
  logic [5:0] entry_valid;
  logic [5:0] entry_last;
  logic [5:0] real_clear;
  logic [5:0] imaginary_clear;
  logic [5:0] real_add;
  logic [5:0] imaginary_add;
  logic [5:0] real_extra;
  logic [5:0] imaginary_extra;
  logic [1:0] index_before_product;
  logic       rows_safe;
  logic       sums_safe;

  assign extra = {u_mutant.high_valid & ~u_original.high_valid, u_mutant.product_valid & ~u_original.product_valid,
                  u_mutant.partial_valid & ~u_original.partial_valid, u_mutant.operand_valid & ~u_original.operand_valid};

  // registers outside the sums and the product path
  assign same_registers =
    (u_mutant.armed == u_original.armed) && (u_mutant.open == u_original.open) &&
    (u_mutant.restarted == u_original.restarted) && (u_mutant.first_point == u_original.first_point) &&
    (u_mutant.last_point == u_original.last_point) && (u_mutant.word_count == u_original.word_count) &&
    (u_mutant.current_valid == u_original.current_valid) && (u_mutant.current_word == u_original.current_word) &&
    (u_mutant.current_clear == u_original.current_clear) && (u_mutant.current_final == u_original.current_final) &&
    (u_mutant.waiting_valid == u_original.waiting_valid) && (u_mutant.waiting_word == u_original.waiting_word) &&
    (u_mutant.waiting_clear == u_original.waiting_clear) && (u_mutant.waiting_final == u_original.waiting_final) &&
    (u_mutant.issue_index == u_original.issue_index) && (u_mutant.operand_index == u_original.operand_index) &&
    (u_mutant.operand_clear == u_original.operand_clear) && (u_mutant.operand_final == u_original.operand_final) &&
    (u_mutant.operand_test == u_original.operand_test) && (u_mutant.operand_ref == u_original.operand_ref) &&
    (u_mutant.partial_index == u_original.partial_index) && (u_mutant.partial_clear == u_original.partial_clear) &&
    (u_mutant.partial_final == u_original.partial_final) && (u_mutant.product_index == u_original.product_index) &&
    (u_mutant.product_clear == u_original.product_clear) && (u_mutant.product_final == u_original.product_final) &&
    (u_mutant.row_phase == u_original.row_phase) && (u_mutant.row_valid == u_original.row_valid) &&
    (u_mutant.rows_written == u_original.rows_written) && (u_mutant.point_done == u_original.point_done) &&
    (u_mutant.row_data == u_original.row_data);

  // product path: the copy holds every product of the original, with the same data
  assign same_data =
    (~u_original.operand_valid | u_mutant.operand_valid) & (~u_original.partial_valid | u_mutant.partial_valid) &
    (~u_original.product_valid | u_mutant.product_valid) & (~u_original.high_valid | u_mutant.high_valid) &
    (~u_original.partial_valid | ((u_mutant.partial_high == u_original.partial_high) &&
                                  (u_mutant.partial_low == u_original.partial_low))) &
    (~u_original.product_valid | (u_mutant.product == u_original.product)) &
    (~u_original.high_valid | ((u_mutant.high_real == u_original.high_real) &&
                               (u_mutant.high_clear == u_original.high_clear) &&
                               (u_mutant.high_carry == u_original.high_carry) &&
                               (u_mutant.high_addend == u_original.high_addend))) &
    ~(u_original.high_valid & u_original.high_clear & u_original.high_real &
      (u_mutant.real_low != u_original.real_low)) &
    ~(u_original.high_valid & u_original.high_clear & ~u_original.high_real &
      (u_mutant.imag_low != u_original.imag_low));

  // Each product of a word sits one stage ahead of the next one, and the rows are idle or in phase 1 or 2.
  assign index_before_product = u_original.product_index - 2'd1;
  assign pipeline_ordered =
    (u_original.row_phase != 2'd3) &
    (~u_original.waiting_valid | u_original.current_valid) &
    (u_original.current_valid | (u_original.issue_index == 2'd0)) &
    (~(u_original.current_valid & (u_original.issue_index != 2'd0)) |
     (u_original.operand_valid & (u_original.operand_index == u_original.issue_index - 2'd1) &
      (u_original.operand_clear == u_original.current_clear) & (u_original.operand_final == u_original.current_final))) &
    (~(u_original.operand_valid & (u_original.operand_index != 2'd0)) |
     (u_original.partial_valid & (u_original.partial_index == u_original.operand_index - 2'd1) &
      (u_original.partial_clear == u_original.operand_clear) & (u_original.partial_final == u_original.operand_final))) &
    (~(u_original.partial_valid & (u_original.partial_index != 2'd0)) |
     (u_original.product_valid & (u_original.product_index == u_original.partial_index - 2'd1) &
      (u_original.product_clear == u_original.partial_clear) & (u_original.product_final == u_original.partial_final))) &
    (~(u_original.product_valid & (u_original.product_index != 2'd0)) |
     (u_original.high_valid & (u_original.high_real == ~index_before_product[1]) &
      (u_original.high_clear == (u_original.product_clear & ~index_before_product[0]))));

  // An extra product follows an abort: one cycle later the queue is empty and the point closed, one
  // cycle after that no word has been taken yet. It has no final flag, and no final word is older.
  assign entry_valid = {u_original.waiting_valid, u_original.current_valid, u_original.operand_valid,
                        u_original.partial_valid, u_original.product_valid, u_original.high_valid};
  assign entry_last = entry_valid & {u_original.waiting_final, u_original.current_final,
                                     u_original.operand_final & (u_original.operand_index == 2'd3),
                                     u_original.partial_final & (u_original.partial_index == 2'd3),
                                     u_original.product_final & (u_original.product_index == 2'd3), 1'b0};
  assign extra_placed =
    ~(extra[0] & extra[1]) & ~(extra[1] & extra[2]) & ~(extra[2] & extra[3]) &
    ~(extra[0] & (u_original.current_valid | u_original.waiting_valid | u_original.open | u_original.armed)) &
    ~(extra[1] & (u_original.current_valid | u_original.waiting_valid | u_original.open)) &
    ~(extra[0] & u_original.operand_final) & ~(extra[1] & u_original.partial_final) &
    ~(extra[2] & u_original.product_final) &
    ~(extra[0] & (|entry_last[3:1])) & ~(extra[1] & (|entry_last[2:1])) & ~(extra[2] & entry_last[1]);

  // clearing products, adding products and extra products of each sum
  assign real_clear = entry_valid & {u_original.waiting_clear,
                                     u_original.current_clear & (u_original.issue_index == 2'd0),
                                     u_original.operand_clear & (u_original.operand_index == 2'd0),
                                     u_original.partial_clear & (u_original.partial_index == 2'd0),
                                     u_original.product_clear & (u_original.product_index == 2'd0),
                                     u_original.high_clear & u_original.high_real};
  assign imaginary_clear = entry_valid & {u_original.waiting_clear,
                                          u_original.current_clear & (u_original.issue_index <= 2'd2),
                                          u_original.operand_clear & (u_original.operand_index == 2'd2),
                                          u_original.partial_clear & (u_original.partial_index == 2'd2),
                                          u_original.product_clear & (u_original.product_index == 2'd2),
                                          u_original.high_clear & ~u_original.high_real};
  assign real_add = entry_valid & {1'b1, u_original.issue_index <= 2'd1, ~u_original.operand_index[1],
                                   ~u_original.partial_index[1], ~u_original.product_index[1], u_original.high_real};
  assign imaginary_add = entry_valid & {1'b1, 1'b1, u_original.operand_index[1], u_original.partial_index[1],
                                        u_original.product_index[1], ~u_original.high_real};
  assign real_extra = {2'b00, extra[0] & ~u_original.operand_index[1], extra[1] & ~u_original.partial_index[1],
                       extra[2] & ~u_original.product_index[1], extra[3] & u_mutant.high_real};
  assign imaginary_extra = {2'b00, extra[0] & u_original.operand_index[1], extra[1] & u_original.partial_index[1],
                            extra[2] & u_original.product_index[1], extra[3] & ~u_mutant.high_real};

  assign real_differs = (u_mutant.real_low != u_original.real_low) | (u_mutant.real_high != u_original.real_high);
  assign imaginary_differs = (u_mutant.imag_low != u_original.imag_low) | (u_mutant.imag_high != u_original.imag_high);

  function automatic logic cleared_first(input logic [5:0] clear, input logic [5:0] extra_to, input logic [5:0] add,
                                         input logic [5:0] last, input logic differs, input logic open);
    logic covered;
    logic safe;
    covered = ~differs;
    safe = 1'b1;
    for (int entry = 0; entry < 6; entry++) begin
      if (extra_to[entry])
        covered = 1'b0;
      if (clear[entry])
        covered = 1'b1;
      if ((add[entry] || last[entry]) && !covered)
        safe = 1'b0;
    end
    return safe & (~open | covered);
  endfunction

  // The rows are idle while the sums may differ, except the imaginary row of a point that ended
  // before the abort, which is still read in the cycle after it.
  assign rows_safe = ~(real_differs | imaginary_differs | (|extra)) | (u_original.row_phase == 2'd0) |
                     ((u_original.row_phase == 2'd2) & (extra == 4'b0001) & ~real_differs & ~imaginary_differs);

  assign sums_safe =
    cleared_first(real_clear, real_extra, real_add, entry_last, real_differs, u_original.open) &
    cleared_first(imaginary_clear, imaginary_extra, imaginary_add, entry_last, imaginary_differs, u_original.open);

  always_comb begin
    if (started) begin
      assert (same_registers && same_data && pipeline_ordered && extra_placed && rows_safe && sums_safe);
    end
  end
`endif

endmodule
