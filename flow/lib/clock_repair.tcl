set both_corners 1
set clock_tree_built 1
source flow/lib/read.tcl
source flow/lib/checks.tcl
set_propagated_clock [all_clocks]

# REPAIR AT BOTH CORNERS
# The constraints were read with the tree in place, so the port budgets count from the mean arrival.
# Shift mode repairs hold only, since its setup has over 18 ns of slack.
estimate_parasitics -placement
if {$mode eq "func"} {
  buffer_ports -inputs -outputs

  # The scan enable and the scan mode are constants in both modes, and the repair leaves constant
  # nets alone. They are freed for the repair of slew and load so that they get their buffer trees.
  unset_case_analysis [get_ports {scan_mode scan_en}]
  repair_design
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
  repair_timing -setup
}
repair_timing -hold -hold_margin $hold_margin

# LEGALIZE
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

check_macros $block $macro_halo
check_supplies $block $power_net $ground_net
check_endpoints $mode
source flow/lib/save.tcl
write_verilog $stage_output.v
