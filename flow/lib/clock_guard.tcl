set both_corners 1
set clock_tree_built 1
source flow/lib/read.tcl
source flow/lib/checks.tcl
source flow/lib/clock_gates.tcl
source $::env(FLOW_HOOKS)
set_propagated_clock [all_clocks]

# PARASITICS
source flow/lib/extract.tcl

# LATE BRANCHES ON THE ROUTED LAYOUT
# The routed repair balances the gated branches and pads the early ones on extracted wires, but its
# moves and delay cells are timed before they are routed, and some branches still end late: in
# route-65 seven leaves of core_clk ended up to 0.27 ns after the mean, and the insertion delay
# reached 3.688 ns. Each edit on the way to a late register is placed, routed and extracted before
# it is judged, and taken back unless the registers end less late in sum (clock_gates.tcl). Then a
# delay cell ahead of a related clock's mux goes if the two means stay within their tolerance. The
# trials are counted, not timed, so that a run repeats exactly.
remove_fillers
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$clock_top
set route_args [list -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top]
set extract_args [list -ext_model_file $rc_rules($slow_corner)]
routed_edits_open
set start [clock seconds]
# smp_clk takes part too: its scan feed reaches its mux about 0.4 ns after its functional feed, so
# its registers ended latest of all in shift mode in route-79.
guard_late_branches $block {core_clk cfg_clk smp_clk} $slow_corner $clock_guard_target $clock_late_fanout $clock_slew_aim $clock_skew_limit \
  $clock_guard_edits $clock_guard_trials $route_args $extract_args
guard_pair_balance $block $slow_corner $clock_balance_tolerance $route_args $extract_args
puts "clock guard: [expr {[clock seconds] - $start}] s"
global_route -end_incremental

# HOLD
# The edits move register clocks earlier, so hold is timed again on both corners' extraction and
# repaired.
source flow/lib/extract.tcl
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement -verbose
global_route -end_incremental
set drc_report $report_dir/[file tail $stage_output]_drc.rpt
detailed_route -output_drc $drc_report {*}$route_args

# ANTENNAS
for {set round 0} {$round < 3} {incr round} {
  set antenna_count [check_antennas -report_file $report_dir/[file tail $stage_output]_antennas.rpt]
  puts "clock guard antenna round $round: $antenna_count nets"
  if {$antenna_count == 0} break
  repair_antennas $diode_master -ratio_margin $eco_antenna_margin
  detailed_route -output_drc $drc_report {*}$route_args
}
if {$antenna_count} { error "clock guard: $antenna_count nets still break an antenna rule" }

# FILL
filler_placement $fill_masters
global_connect
check_placement -verbose

check_supplies $block $power_net $ground_net
check_endpoints $mode
source flow/lib/save.tcl
