# Each edge holds groups of ports in the written order. A group gives its centre along the edge, in um
# from the die's south-west corner, and the pitch between its pins. North and south run west to east,
# east and west run south to north, and a bus is placed from bit 0 upward. Each centre follows the
# region that the group serves.
set west_strip_middle [expr {$core_margin + $west_edge / 2.0}]
set east_strip_middle [expr {$core_margin + ($column3_right + $macro_halo + $core_width) / 2.0}]
set channel_a_middle [expr {$core_margin + ($column1_right + $column2_x) / 2.0}]
set channel_b_middle [expr {$core_margin + ($column2_right + $column3_x) / 2.0}]
set control_middle [expr {$core_margin + $column2_middle}]

# NORTH: CLOCKS, RESETS AND CLOCK CONTROL
set pin_edges(north) [list \
  [list $west_strip_middle 10.0 {smp_clk}] \
  [list $control_middle 10.0 {core_clk scan_clk core_rst_n cfg_rst_n smp_rst_n ctl_standby_req ctl_standby_ack ctl_smp_valid ctl_smp_ready}] \
  [list $east_strip_middle 10.0 {cfg_clk}] \
]

# WEST: ADC
set pin_edges(west) [list \
  [list [expr {$core_margin + $corner_y / 2.0}] 10.0 {adc_test_data adc_ref_data}] \
]

# EAST: AXI4-STREAM BESIDE THE RESULT MEMORIES, AXI4-LITE BESIDE THE REGISTERS AND SPECTRUM
set pin_edges(east) [list \
  [list [expr {$core_margin + ($row1_y + $row2_top) / 2.0}] 8.0 {m_axis_tdata m_axis_tuser m_axis_tlast m_axis_tvalid m_axis_tready}] \
  [list [expr {$core_margin + ($row3_y + $row3_top) / 2.0}] 8.0 {s_axi_awaddr s_axi_awvalid s_axi_awready s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_wready
               s_axi_bresp s_axi_bvalid s_axi_bready s_axi_araddr s_axi_arvalid s_axi_arready
               s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready}] \
]

# SOUTH: SCAN
# Each chain's ends sit below its domain: chains 0 to 2 below the west strip, 3 and 4 below channel A,
# 5 and 6 below channel B and 7 below the east strip.
set pin_edges(south) [list \
  [list $west_strip_middle 10.0 {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2]}] \
  [list $channel_a_middle 10.0 {scan_in[3] scan_out[3] scan_in[4] scan_out[4]}] \
  [list $control_middle 10.0 {scan_mode scan_en}] \
  [list $channel_b_middle 10.0 {scan_in[5] scan_out[5] scan_in[6] scan_out[6]}] \
  [list $east_strip_middle 10.0 {scan_in[7] scan_out[7]}] \
]
