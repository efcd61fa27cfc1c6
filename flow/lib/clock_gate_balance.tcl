set both_corners 1
set clock_tree_built 1
source flow/lib/read.tcl
source flow/lib/checks.tcl
source flow/lib/clock_gates.tcl
source $::env(FLOW_HOOKS)
set_propagated_clock [all_clocks]

# GATED BRANCHES
# The tree was built with the gates at zero delay, so their sinks end a gate delay late less the step
# that each gate climbed. Gates whose sinks still end late climb further, timed on estimated wires.
climb_clock_gates $block $slow_corner $clock_gate_tolerance $clock_gate_overshoot 4
balance_clock_gates $block $slow_corner $clock_gate_tolerance $clock_gate_reach $clock_gate_fanout 2 estimated
share_gate_drivers $block $clock_gate_fanout
flatten_late_branches $block {core_clk cfg_clk} $slow_corner $clock_late_target $clock_late_fanout $clock_slew_aim $clock_skew_limit 40

detailed_placement
check_placement -verbose
check_supplies $block $power_net $ground_net
source flow/lib/save.tcl
