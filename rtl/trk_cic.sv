// Third-order CIC decimator with 42-bit modular integrators and combs.
module trk_cic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [17:0] sample,
  input  logic               decimate,
  output logic [41:0]        comb_out
);

  // INTEGRATORS
  logic [41:0] sample_extended;
  logic [41:0] integrator1;
  logic [41:0] integrator2;
  logic [41:0] integrator3;

  assign sample_extended = 42'(sample);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator1 <= '0;
      integrator2 <= '0;
      integrator3 <= '0;
    end else begin
      integrator1 <= integrator1 + sample_extended;
      integrator2 <= integrator2 + integrator1;
      integrator3 <= integrator3 + integrator2;
    end
  end

  // COMB STROBES
  logic comb_stage2;
  logic comb_stage3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_stage2 <= 1'b0;
      comb_stage3 <= 1'b0;
    end else begin
      comb_stage2 <= decimate;
      comb_stage3 <= comb_stage2;
    end
  end

  // COMBS
  logic [41:0] delay1;
  logic [41:0] delay2;
  logic [41:0] delay3;
  logic [41:0] comb1;
  logic [41:0] comb2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay1 <= '0;
      comb1 <= '0;
    end else if (decimate) begin
      delay1 <= integrator3;
      comb1 <= integrator3 - delay1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay2 <= '0;
      comb2 <= '0;
    end else if (comb_stage2) begin
      delay2 <= comb1;
      comb2 <= comb1 - delay2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay3 <= '0;
      comb_out <= '0;
    end else if (comb_stage3) begin
      delay3 <= comb2;
      comb_out <= comb2 - delay3;
    end
  end

endmodule
