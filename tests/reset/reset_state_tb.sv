// Four-state check that no control output of tahr_trk is unknown after the resets.
`timescale 1ns/1ps

module reset_state_tb;

  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        smp_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        smp_rst_n = 1'b0;
  logic        ctl_standby_ack;
  logic        ctl_smp_ready;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic [63:0] m_axis_tdata;
  logic [1:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic [7:0]  scan_out;
  int          failures = 0;

  // CLOCKS
  always #6.25 core_clk = ~core_clk;
  always #8.333 smp_clk = ~smp_clk;
  always @(posedge core_clk) cfg_clk <= ~cfg_clk;

  tahr_trk dut (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .smp_clk         (smp_clk),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .smp_rst_n       (smp_rst_n),
    .ctl_standby_req (1'b0),
    .ctl_standby_ack (ctl_standby_ack),
    .ctl_smp_valid   (1'b1),
    .ctl_smp_ready   (ctl_smp_ready),
    .adc_test_data   (14'd0),
    .adc_ref_data    (14'd0),
    .s_axi_awaddr    (14'd0),
    .s_axi_awvalid   (1'b0),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (32'd0),
    .s_axi_wstrb     (4'd0),
    .s_axi_wvalid    (1'b0),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (1'b1),
    .s_axi_araddr    (14'd0),
    .s_axi_arvalid   (1'b0),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (1'b1),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (1'b1),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  task automatic check(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      $display("FAIL %s is unknown: %b", name, value);
      failures++;
    end else begin
      $display("PASS %s = %0h", name, value);
    end
  endtask

  // Control outputs, checked in the cycles after every reset has ended.
  task automatic check_controls();
    check("ctl_standby_ack", 64'(ctl_standby_ack));
    check("ctl_smp_ready", 64'(ctl_smp_ready));
    check("s_axi_awready", 64'(s_axi_awready));
    check("s_axi_wready", 64'(s_axi_wready));
    check("s_axi_bvalid", 64'(s_axi_bvalid));
    check("s_axi_arready", 64'(s_axi_arready));
    check("s_axi_rvalid", 64'(s_axi_rvalid));
    check("m_axis_tvalid", 64'(m_axis_tvalid));
    check("m_axis_tlast", 64'(m_axis_tlast));
    check("m_axis_tuser", 64'(m_axis_tuser));
    check("scan_out", 64'(scan_out));
  endtask

  initial begin
    repeat (20) @(posedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);
    @(negedge core_clk);
    check_controls();
    repeat (200) @(posedge core_clk);
    @(negedge core_clk);
    check_controls();
    if (failures == 0) begin
      $display("RESET STATE PASS");
    end else begin
      $display("RESET STATE FAIL: %0d unknown", failures);
      $fatal(1, "unknown control outputs after reset");
    end
    $finish;
  end

endmodule
