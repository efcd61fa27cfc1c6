set both_corners 1
set clock_tree_built 1
source flow/lib/read.tcl
source flow/lib/checks.tcl
set_propagated_clock [all_clocks]

# PARASITICS
source flow/lib/extract.tcl

# REPAIR ON THE ROUTED LAYOUT
# Fill and decap leave the rows first, so that repair cells find room. Shift mode repairs hold only.
remove_fillers
global_route -start_incremental

# The clock balance is made on extracted wires, which estimates foretold only roughly: the gated
# branches and then core_clk with cfg_clk in functional mode, and the scan clock's domains in shift
# mode. Estimates put gated sinks up to 0.6 ns off where the routed tree had them within 0.2 ns.
source flow/lib/clock_balance.tcl
source flow/lib/clock_gates.tcl
if {$mode eq "shift"} {
  hold_scan_feed 0
  balance_scan_clock extracted
  hold_scan_feed 1
} else {
  balance_clock_gates $block $slow_corner $clock_gate_tolerance $clock_gate_reach $clock_gate_fanout 1 extracted
  share_gate_drivers $block $clock_gate_fanout
  pad_early_clock_gates $block $slow_corner $clock_gate_tolerance $clock_gate_pad_cells
  pad_early_leaves $block $slow_corner $clock_leaf_tolerance $clock_gate_pad_cells $clock_leaf_limit
  balance_synchronous_pair extracted
}
if {$mode eq "func"} {
  # Sign-off's extraction reads some slews up to a fifth above ours, so the repair keeps that margin.
  unset_case_analysis [get_ports {scan_mode scan_en}]
  repair_design -slew_margin $slew_margin
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
  repair_timing -setup
}
repair_timing -hold -hold_margin $hold_margin

# ANTENNAS
# The router's own check passes nets that sign-off's check finds a few percent over their ratios,
# so the nets within the margin of a ratio are repaired as well.
repair_antennas $diode_master -ratio_margin $eco_antenna_margin

# LEGALIZE AND ROUTE AGAIN
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement -verbose
global_route -end_incremental
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$clock_top
detailed_route -output_drc $report_dir/[file tail $stage_output]_drc.rpt -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top
filler_placement $fill_masters
global_connect
check_placement -verbose
check_antennas -report_file $report_dir/[file tail $stage_output]_antennas.rpt

check_supplies $block $power_net $ground_net
check_endpoints $mode
source flow/lib/save.tcl
