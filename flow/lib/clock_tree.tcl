set both_corners 1
source flow/lib/read.tcl
source flow/lib/checks.tcl
source $::env(FLOW_HOOKS)
source flow/lib/clock_gates.tcl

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
time_clock_gates_at_zero $flow_corners
clock_tree_synthesis -buf_list $clock_tree_cells {*}[clock_tree_limits $clock_skew_limit $clock_slew_aim]
lift_clock_gates $block
lift_root_gate $block $root_clock_gate
share_gate_drivers $block $clock_gate_fanout

# The tree builder sizes each mux as the root buffer of its tree and took two of them down to mux2_2,
# which added up to 0.15 ns and a 0.4 ns slew at the root. A mux below the planned size gets it back.
set mux_sizes {mux2_1 mux2_2 mux2_4 mux2_8}
set planned_size [lsearch $mux_sizes [regsub {.*__} $clock_mux_cell {}]]
foreach mux [get_cells u_clock_reset/u_*_clock_mux/u_cell] {
  set size [lsearch $mux_sizes [regsub {.*__} [get_property $mux ref_name] {}]]
  if {$size < $planned_size} {
    puts "clock mux [get_full_name $mux]: [get_property $mux ref_name] restored to $clock_mux_cell"
    replace_cell $mux $clock_mux_cell
  }
}

detailed_placement
check_placement -verbose

check_supplies $block $power_net $ground_net
source flow/lib/save.tcl
