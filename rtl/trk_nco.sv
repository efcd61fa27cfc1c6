// NCO with a quarter-wave table held in the NCO table SRAM.
module trk_nco (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               nco_run,
  input  logic [31:0]        freq_word,
  output logic               table_csb1,
  output logic [7:0]         table_addr1,
  input  logic [31:0]        table_dout1,
  output logic signed [15:0] cos_out,
  output logic signed [15:0] msin_out
);

  // PHASE ACCUMULATOR
  logic [31:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      table_csb1 <= 1'b1;
    end else begin
      table_csb1 <= !nco_run;
      if (nco_run) begin
        phase <= phase + freq_word;
      end else begin
        phase <= '0;
      end
    end
  end

  // The macro registers csb1 and addr1 itself, so the address leaves straight from the phase register.
  assign table_addr1 = phase[29:22];

  // TABLE READ
  logic [1:0] read_quadrant;
  logic       read_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_quadrant <= '0;
      read_valid <= 1'b0;
    end else begin
      read_quadrant <= phase[31:30];
      read_valid <= !table_csb1;
    end
  end

  // TABLE DATA
  // Read data settles after the falling edge, so it is registered here with no logic in front.
  logic [31:0] table_word;
  logic [1:0]  data_quadrant;
  logic        data_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_word <= '0;
      data_quadrant <= '0;
      data_valid <= 1'b0;
    end else begin
      table_word <= table_dout1;
      data_quadrant <= read_quadrant;
      data_valid <= read_valid;
    end
  end

  // QUADRANT MAPPING
  logic signed [15:0] table_sin;
  logic signed [15:0] table_cos;
  logic signed [15:0] negative_sin;
  logic signed [15:0] negative_cos;
  logic signed [15:0] cos_next;
  logic signed [15:0] msin_next;

  assign table_sin = table_word[15:0];
  assign table_cos = table_word[31:16];
  assign negative_sin = -table_sin;
  assign negative_cos = -table_cos;

  always_comb begin
    case (data_quadrant)
      2'd0: begin
        cos_next = table_cos;
        msin_next = negative_sin;
      end
      2'd1: begin
        cos_next = negative_sin;
        msin_next = negative_cos;
      end
      2'd2: begin
        cos_next = negative_cos;
        msin_next = table_sin;
      end
      default: begin
        cos_next = table_sin;
        msin_next = table_cos;
      end
    endcase
  end

  // OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_out <= '0;
      msin_out <= '0;
    end else if (data_valid && nco_run) begin
      cos_out <= cos_next;
      msin_out <= msin_next;
    end else begin
      cos_out <= '0;
      msin_out <= '0;
    end
  end

endmodule
