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

  // COMB CLOCK GATES
  // Each strobe opens the gates of the registers it loads, one gate per register.
  // The gates are open during reset too. A reset held low from time zero has no falling edge,
  // so a simulation loads the reset values only on clock edges.
  logic       comb_stage1_load;
  logic       comb_stage2_load;
  logic       comb_stage3_load;
  logic       comb_stage4_load;
  logic [1:0] comb_stage1_clk;    // delay1_low, comb1_low
  logic [3:0] comb_stage2_clk;    // delay2_low, comb2_low, delay1_high, comb1_high
  logic [3:0] comb_stage3_clk;    // delay3_low, comb3_low, delay2_high, comb2_high
  logic [1:0] comb_stage4_clk;    // delay3_high, comb3_high

  assign comb_stage1_load = !rst_n || decimate;
  assign comb_stage2_load = !rst_n || comb_stage2;
  assign comb_stage3_load = !rst_n || comb_stage3;
  assign comb_stage4_load = !rst_n || comb_stage4;

  for (genvar gate = 0; gate < 2; gate++) begin : g_comb_stage1
    trk_clock_gate u_comb_stage1_gate (
      .clk         (clk),
      .enable      (comb_stage1_load),
      .test_enable (scan_mode),
      .gclk        (comb_stage1_clk[gate])
    );
  end

  for (genvar gate = 0; gate < 4; gate++) begin : g_comb_stage2
    trk_clock_gate u_comb_stage2_gate (
      .clk         (clk),
      .enable      (comb_stage2_load),
      .test_enable (scan_mode),
      .gclk        (comb_stage2_clk[gate])
    );
  end

  for (genvar gate = 0; gate < 4; gate++) begin : g_comb_stage3
    trk_clock_gate u_comb_stage3_gate (
      .clk         (clk),
      .enable      (comb_stage3_load),
      .test_enable (scan_mode),
      .gclk        (comb_stage3_clk[gate])
    );
  end

  for (genvar gate = 0; gate < 2; gate++) begin : g_comb_stage4
    trk_clock_gate u_comb_stage4_gate (
      .clk         (clk),
      .enable      (comb_stage4_load),
      .test_enable (scan_mode),
      .gclk        (comb_stage4_clk[gate])
    );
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

  always_ff @(posedge comb_stage1_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      delay1_low <= '0;
    end else if (decimate) begin
      delay1_low <= integrator3_low;
    end
  end

  always_ff @(posedge comb_stage1_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      comb1_low <= '0;
      comb1_carry <= 1'b0;
    end else if (decimate) begin
      {comb1_carry, comb1_low} <= {1'b0, integrator3_low} + {1'b0, ~delay1_low} + 22'd1;
    end
  end

  always_ff @(posedge comb_stage2_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      delay2_low <= '0;
    end else if (comb_stage2) begin
      delay2_low <= comb1_low;
    end
  end

  always_ff @(posedge comb_stage2_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      comb2_low <= '0;
      comb2_carry <= 1'b0;
    end else if (comb_stage2) begin
      {comb2_carry, comb2_low} <= {1'b0, comb1_low} + {1'b0, ~delay2_low} + 22'd1;
    end
  end

  always_ff @(posedge comb_stage3_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      delay3_low <= '0;
    end else if (comb_stage3) begin
      delay3_low <= comb2_low;
    end
  end

  always_ff @(posedge comb_stage3_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      comb3_low <= '0;
      comb3_carry <= 1'b0;
    end else if (comb_stage3) begin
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

  always_ff @(posedge comb_stage2_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      delay1_high <= '0;
    end else if (comb_stage2) begin
      delay1_high <= integrator3_high;
    end
  end

  always_ff @(posedge comb_stage2_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      comb1_high <= '0;
    end else if (comb_stage2) begin
      comb1_high <= integrator3_high + ~delay1_high + 21'(comb1_carry);
    end
  end

  always_ff @(posedge comb_stage3_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      delay2_high <= '0;
    end else if (comb_stage3) begin
      delay2_high <= comb1_high;
    end
  end

  always_ff @(posedge comb_stage3_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      comb2_high <= '0;
    end else if (comb_stage3) begin
      comb2_high <= comb1_high + ~delay2_high + 21'(comb2_carry);
    end
  end

  always_ff @(posedge comb_stage4_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      delay3_high <= '0;
    end else if (comb_stage4) begin
      delay3_high <= comb2_high;
    end
  end

  always_ff @(posedge comb_stage4_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      comb3_high <= '0;
    end else if (comb_stage4) begin
      comb3_high <= comb2_high + ~delay3_high + 21'(comb3_carry);
    end
  end

  assign comb_out = {comb3_high, comb3_low};

endmodule
