# CLOCKS
create_clock -name core_clk -period 12.5 [get_ports core_clk]
create_clock -name cfg_clk -period 25.0 [get_ports cfg_clk]
create_clock -name smp_clk -period 16.666 [get_ports smp_clk]

set_clock_uncertainty -setup 0.375 [get_clocks core_clk]
set_clock_uncertainty -setup 0.75 [get_clocks cfg_clk]
set_clock_uncertainty -setup 0.5 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk cfg_clk smp_clk}]

# MODE
# Functional mode: the clock muxes pass the functional clocks and the scan flops take their D input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/tahr_trk_electrical.sdc

# CROSSINGS WITH SMP_CLK
# smp_clk is asynchronous to core_clk and cfg_clk. Every word that crosses goes through a synchronizer
# scheme (Gray pointers, held words with a handshake), which needs the skew between its bits bounded by
# one core_clk period rather than a clock relation.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks {core_clk cfg_clk}]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks {core_clk cfg_clk}] -to [get_clocks smp_clk]

# Hold has no meaning between unrelated clocks; the synchronizers take the risk of a late capture.
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks {core_clk cfg_clk}]
set_false_path -hold -from [get_clocks {core_clk cfg_clk}] -to [get_clocks smp_clk]

# ASYNCHRONOUS INPUTS AND HANDSHAKES
set async_inputs [get_ports {core_rst_n cfg_rst_n smp_rst_n ctl_standby_req ctl_smp_valid}]
set async_outputs [get_ports {ctl_standby_ack ctl_smp_ready}]

# Resets and the clock control requests arrive with no clock and meet a synchronizer or a reset
# synchronizer first. They are bounded so that every bit lands within one core_clk period.
set_max_delay 12.5 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# The acknowledges are levels that the ASIC synchronizes, so they get the same bound instead of a budget.
set_max_delay 12.5 -ignore_clock_latency -to $async_outputs
set_false_path -hold -to $async_outputs

# SCAN PORTS
# The chains still reach scan_in and scan_out in this mode, but the tester neither drives nor strobes
# them on a functional clock. They get the bound of the other unclocked ports.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_max_delay 12.5 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
set_max_delay 12.5 -ignore_clock_latency -to $scan_outputs
set_false_path -hold -to $scan_outputs

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# ADC
set smp_outside [at_mean_arrival smp_clk]
set_input_delay {*}$smp_outside -max 7.5 [get_ports {adc_test_data[*] adc_ref_data[*]}]
set_input_delay {*}$smp_outside -min 0.0 [get_ports {adc_test_data[*] adc_ref_data[*]}]

# AXI4-LITE SLAVE
set cfg_outside [at_mean_arrival cfg_clk]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$cfg_outside -max 11.0 $axi_inputs
set_input_delay {*}$cfg_outside -min 0.0 $axi_inputs
set_output_delay {*}$cfg_outside -max 10.0 $axi_outputs
set_output_delay {*}$cfg_outside -min 0.0 $axi_outputs

# AXI4-STREAM MASTER
set core_outside [at_mean_arrival core_clk]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$core_outside -max 6.8 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max 6.25 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs
