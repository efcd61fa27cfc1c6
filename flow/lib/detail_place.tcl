source flow/lib/read.tcl
source flow/lib/checks.tcl

# REPAIR
# Buffer the long and heavy nets (resets, scan enable, memory buses), size and buffer the late paths
# on the placed wires, and buffer again the long nets that timing repair leaves behind.
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_design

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
