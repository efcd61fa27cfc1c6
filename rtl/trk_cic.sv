// Third-order CIC decimator with 42-bit modular integrators and combs.
module trk_cic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,
  input  logic signed [17:0] sample,
  input  logic               decimate,
  output logic [41:0]        comb_out
);

  // Every 42-bit adder is split into 21-bit halves with the carry between them registered.
  // Each upper half works one cycle after its lower half, on every stage alike, so the
  // upper halves form the same integrator and comb chain one cycle late. The full comb
  // output is complete one cycle after the last lower half.

  // INTEGRATORS
  logic [20:0] integrator1_low;
  logic [20:0] integrator2_low;
  logic [20:0] integrator3_low;
  logic [20:0] integrator1_high;
  logic [20:0] integrator2_high;
  logic [20:0] integrator3_high;
  logic        integrator1_carry;
  logic        integrator2_carry;
  logic        integrator3_carry;
  logic        sample_sign_late;   // the upper half of the extended sample, one cycle late

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator1_low <= '0;
      integrator2_low <= '0;
      integrator3_low <= '0;
      integrator1_carry <= 1'b0;
      integrator2_carry <= 1'b0;
      integrator3_carry <= 1'b0;
      sample_sign_late <= 1'b0;
    end else begin
      {integrator1_carry, integrator1_low} <= {1'b0, integrator1_low} + {1'b0, 21'(sample)};
      {integrator2_carry, integrator2_low} <= {1'b0, integrator2_low} + {1'b0, integrator1_low};
      {integrator3_carry, integrator3_low} <= {1'b0, integrator3_low} + {1'b0, integrator2_low};
      sample_sign_late <= sample[17];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator1_high <= '0;
      integrator2_high <= '0;
      integrator3_high <= '0;
    end else begin
      integrator1_high <= integrator1_high + {21{sample_sign_late}} + 21'(integrator1_carry);
      integrator2_high <= integrator2_high + integrator1_high + 21'(integrator2_carry);
      integrator3_high <= integrator3_high + integrator2_high + 21'(integrator3_carry);
    end
  end

  // COMB STROBES
  // Lower half of comb k on strobe k, upper half on strobe k + 1.
  logic comb_stage2;
  logic comb_stage3;
  logic comb_stage4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_stage2 <= 1'b0;
      comb_stage3 <= 1'b0;
      comb_stage4 <= 1'b0;
    end else begin
      comb_stage2 <= decimate;
      comb_stage3 <= comb_stage2;
      comb_stage4 <= comb_stage3;
    end
  end

  // COMB LOWER HALVES
  // A difference is formed as a + ~b + 1, so the carry kept for the upper half is the
  // inverted borrow.
  logic [20:0] delay1_low;
  logic [20:0] delay2_low;
  logic [20:0] delay3_low;
  logic [20:0] comb1_low;
  logic [20:0] comb2_low;
  logic [20:0] comb3_low;
  logic        comb1_carry;
  logic        comb2_carry;
  logic        comb3_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay1_low <= '0;
      comb1_low <= '0;
      comb1_carry <= 1'b0;
    end else if (decimate) begin
      delay1_low <= integrator3_low;
      {comb1_carry, comb1_low} <= {1'b0, integrator3_low} + {1'b0, ~delay1_low} + 22'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay2_low <= '0;
      comb2_low <= '0;
      comb2_carry <= 1'b0;
    end else if (comb_stage2) begin
      delay2_low <= comb1_low;
      {comb2_carry, comb2_low} <= {1'b0, comb1_low} + {1'b0, ~delay2_low} + 22'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay3_low <= '0;
      comb3_low <= '0;
      comb3_carry <= 1'b0;
    end else if (comb_stage3) begin
      delay3_low <= comb2_low;
      {comb3_carry, comb3_low} <= {1'b0, comb2_low} + {1'b0, ~delay3_low} + 22'd1;
    end
  end

  // COMB UPPER HALVES
  logic [20:0] delay1_high;
  logic [20:0] delay2_high;
  logic [20:0] delay3_high;
  logic [20:0] comb1_high;
  logic [20:0] comb2_high;
  logic [20:0] comb3_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay1_high <= '0;
      comb1_high <= '0;
    end else if (comb_stage2) begin
      delay1_high <= integrator3_high;
      comb1_high <= integrator3_high + ~delay1_high + 21'(comb1_carry);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay2_high <= '0;
      comb2_high <= '0;
    end else if (comb_stage3) begin
      delay2_high <= comb1_high;
      comb2_high <= comb1_high + ~delay2_high + 21'(comb2_carry);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay3_high <= '0;
      comb3_high <= '0;
    end else if (comb_stage4) begin
      delay3_high <= comb2_high;
      comb3_high <= comb2_high + ~delay3_high + 21'(comb3_carry);
    end
  end

  assign comb_out = {comb3_high, comb3_low};

endmodule
