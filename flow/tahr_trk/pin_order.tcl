# Each edge holds groups of ports in the written order. A group gives its centre along the edge, in um
# from the die's south-west corner, and the pitch between its pins. North and south run west to east,
# east and west run south to north, and a bus is placed from bit 0 upward.

# NORTH: CLOCKS, RESETS AND CLOCK CONTROL
set pin_edges(north) {
  {180.0 10.0 {smp_clk}}
  {1447.5 10.0 {core_clk scan_clk core_rst_n cfg_rst_n smp_rst_n ctl_standby_req ctl_standby_ack ctl_smp_valid ctl_smp_ready}}
  {2790.0 10.0 {cfg_clk}}
}

# WEST: ADC
set pin_edges(west) {
  {1037.5 10.0 {adc_test_data adc_ref_data}}
}

# EAST: AXI4-STREAM BESIDE THE RESULT MEMORIES, AXI4-LITE BESIDE THE REGISTERS
set pin_edges(east) {
  {560.0 8.0 {m_axis_tdata m_axis_tuser m_axis_tlast m_axis_tvalid m_axis_tready}}
  {1550.0 8.0 {s_axi_awaddr s_axi_awvalid s_axi_awready s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_wready
               s_axi_bresp s_axi_bvalid s_axi_bready s_axi_araddr s_axi_arvalid s_axi_arready
               s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready}}
}

# SOUTH: SCAN
# Each chain's ends sit below its domain: chains 0 to 2 below the west strip, 3 and 4 below channel A,
# 5 and 6 below channel B and 7 below the east strip.
set pin_edges(south) {
  {180.0 10.0 {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2]}}
  {1158.0 10.0 {scan_in[3] scan_out[3] scan_in[4] scan_out[4]}}
  {1447.5 10.0 {scan_mode scan_en}}
  {1888.0 10.0 {scan_in[5] scan_out[5] scan_in[6] scan_out[6]}}
  {2790.0 10.0 {scan_in[7] scan_out[7]}}
}
