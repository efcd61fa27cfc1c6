// 256-word by 32-bit SRAM with one read-write and one read port, each on its own gated clock.
module trk_sram_256x32 (
  input  logic        scan_mode,

  // PORT 0, READ AND WRITE
  input  logic        clk0,
  input  logic        rst0_n,        // reset of the logic that drives csb0
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,

  // PORT 1, READ
  input  logic        clk1,
  input  logic        rst1_n,        // reset of the logic that drives csb1
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic port0_selected;
  logic port1_selected;
  logic port0_enable;
  logic port1_enable;
  logic port0_clk;
  logic port1_clk;

  // PORT CLOCK GATES
  // A port's clock passes for the edge that makes an access and for the edge after it. The macro
  // latches its chip select on every edge and keeps a selected row's word line on in the low phase,
  // so its clock must not stop until it has latched a deselect. Each gate is also open during its
  // port's reset and in shift mode.
  always_ff @(posedge clk0 or negedge rst0_n) begin
    if (!rst0_n) begin
      port0_selected <= 1'b0;
    end else begin
      port0_selected <= !csb0;
    end
  end

  always_ff @(posedge clk1 or negedge rst1_n) begin
    if (!rst1_n) begin
      port1_selected <= 1'b0;
    end else begin
      port1_selected <= !csb1;
    end
  end

  assign port0_enable = !csb0 || port0_selected || !rst0_n;
  assign port1_enable = !csb1 || port1_selected || !rst1_n;

  trk_clock_gate u_port0_gate (
    .clk         (clk0),
    .enable      (port0_enable),
    .test_enable (scan_mode),
    .gclk        (port0_clk)
  );

  trk_clock_gate u_port1_gate (
    .clk         (clk1),
    .enable      (port1_enable),
    .test_enable (scan_mode),
    .gclk        (port1_clk)
  );

  // Read data is valid after the falling edge, so every user registers it on the next rising edge.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (port0_clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (port1_clk),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

endmodule
