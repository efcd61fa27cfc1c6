// Compares the ratio unit with a mutated copy at every port, from reset.
module ratio_miter (
  input logic        clk,
  input logic        rst_n,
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
    .clk, .rst_n(unit_rst_n), .sample_valid, .sample_word, .samples_log2, .point_start, .point_first,
    .point_last, .point_abort, .point_accepting(original_accepting), .point_done(original_done),
    .row_valid(original_row_valid), .row_data(original_row_data)
  );

  trk_ratio_mutant u_mutant (
    .clk, .rst_n(unit_rst_n), .sample_valid, .sample_word, .samples_log2, .point_start, .point_first,
    .point_last, .point_abort, .point_accepting(mutant_accepting), .point_done(mutant_done),
    .row_valid(mutant_row_valid), .row_data(mutant_row_data)
  );

  // PORTS
  always_comb begin
    if (started) begin
      assert ({mutant_accepting, mutant_done, mutant_row_valid, mutant_row_data} ==
              {original_accepting, original_done, original_row_valid, original_row_data});
    end
  end

endmodule
