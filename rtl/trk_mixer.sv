// Mixer taking one ADC sample times one NCO output, in two pipeline stages.
module trk_mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [13:0] sample,
  input  logic signed [15:0] lo,
  output logic signed [17:0] mixed
);

  // PARTIAL PRODUCTS
  logic signed [8:0]  lo_low;
  logic signed [7:0]  lo_high;
  logic signed [22:0] product_low;   // sample times the low byte, taken unsigned
  logic signed [21:0] product_high;  // sample times the high byte, taken signed

  assign lo_low = {1'b0, lo[7:0]};
  assign lo_high = lo[15:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low <= '0;
      product_high <= '0;
    end else begin
      product_low <= 23'(sample) * 23'(lo_low);
      product_high <= 22'(sample) * 22'(lo_high);
    end
  end

  // FINAL SUM
  logic signed [29:0] product;

  assign product = {product_high, 8'b0} + {{7{product_low[22]}}, product_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mixed <= '0;
    end else begin
      mixed <= 18'(product >>> 12);
    end
  end

endmodule
