set both_corners 1
set clock_tree_built 1
source flow/lib/read.tcl
source flow/lib/checks.tcl
set_propagated_clock [all_clocks]

# DECAP AND FILL
# Every gap of three sites or more gets a decap cell, and narrower gaps get fill cells. The routed
# repair takes them out for its own cells and lays them again after its route.
filler_placement $fill_masters
global_connect
check_placement -verbose

# DETAILED ROUTE
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$clock_top
detailed_route -output_drc $report_dir/9_route_drc.rpt -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top
check_antennas -report_file $report_dir/9_antennas.rpt

check_supplies $block $power_net $ground_net
source flow/lib/save.tcl
