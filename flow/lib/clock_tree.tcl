set both_corners 1
source flow/lib/read.tcl
source flow/lib/checks.tcl
source $::env(FLOW_HOOKS)

# CLOCK MUXES
# The muxes are instantiated at the smallest useful size, and each one starts a whole tree.
foreach mux [get_cells u_clock_reset/u_*_clock_mux/u_cell] {
  replace_cell $mux $clock_mux_cell
}

# CLOCK TREES
# The functional trees are built from the mux outputs down, core_clk through its root gate. The
# scan clock's feed to the muxes is built in shift mode afterwards.
estimate_parasitics -placement
set_placement_padding -masters $tie_master -left 1 -right 1
clock_tree_synthesis -buf_list $clock_tree_cells {*}[clock_tree_limits $clock_skew_limit $clock_slew_aim]

detailed_placement
check_placement -verbose

check_supplies $block $power_net $ground_net
source flow/lib/save.tcl
