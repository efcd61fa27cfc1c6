set both_corners 1
set clock_tree_built 1
source flow/lib/read.tcl
source flow/lib/checks.tcl
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$clock_top
global_route -congestion_report_file $report_dir/8_congestion.rpt

# REPAIR ON ROUTED ESTIMATES
# Repair moves and adds cells, so the routes they touch are updated incrementally afterwards.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/8_congestion_after_repair.rpt

# ANTENNAS
repair_antennas $diode_master -ratio_margin $antenna_margin
check_antennas -report_file $report_dir/8_antennas.rpt
check_placement -verbose

check_supplies $block $power_net $ground_net
check_endpoints $mode
source flow/lib/save.tcl
