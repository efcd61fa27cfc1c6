# CLOCKS
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]

set_clock_uncertainty -setup 1.5 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# MODE
# Shift mode: the clock muxes pass scan_clk to every domain, the clock gates are forced open and the
# reset synchronizers are bypassed, so the tester drives the resets directly.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks stop at the clock muxes in this mode, so they are held to keep them out of timing.
set_case_analysis 0 [get_ports {core_clk cfg_clk smp_clk}]

source constraints/tahr_trk_electrical.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# SCAN PORTS
set_input_delay {*}$scan_outside -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]

# OTHER PORTS
# The tester drives and strobes every other port on scan_clk too, resets included, with the same budget.
# The reset synchronizers are bypassed in this mode, so the reset inputs reach every flop directly.
set other_inputs [get_ports -filter "direction == input" {*_rst_n ctl_* adc_* s_axi_* m_axis_*}]
set other_outputs [get_ports -filter "direction == output" {ctl_* s_axi_* m_axis_*}]
set_input_delay {*}$scan_outside -max 20.0 $other_inputs
set_input_delay {*}$scan_outside -min 0.0 $other_inputs
set_output_delay {*}$scan_outside -max 20.0 $other_outputs
set_output_delay {*}$scan_outside -min 0.0 $other_outputs
