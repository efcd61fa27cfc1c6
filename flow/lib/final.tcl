set both_corners 1
set clock_tree_built 1
source flow/lib/read.tcl
source flow/lib/checks.tcl
set_propagated_clock [all_clocks]

# CHECKS
check_placement -verbose
check_supplies $block $power_net $ground_net
check_endpoints $mode
set antenna_count [check_antennas -report_file $report_dir/final_antennas.rpt]

# FINAL VIEWS
# The database and the DEF are written before extraction, which drops the router's patches.
file mkdir [file dirname $stage_output]
write_db $stage_output.odb
write_def $stage_output.def
write_verilog $stage_output.v
write_verilog -include_pwr_gnd $stage_output.pg.v

source flow/lib/extract.tcl
source flow/lib/timing_summary.tcl
timing_summary $report_dir/final_timing.summary "routed, extracted"
set summary [open $report_dir/final_timing.summary a]
puts $summary "antenna violations: $antenna_count"
close $summary
puts [exec cat $report_dir/final_timing.summary]
