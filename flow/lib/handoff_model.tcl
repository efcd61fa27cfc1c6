source flow/lib/handoff_read.tcl
if {[llength $handoff_corners] != 1} { error "a timing model takes exactly one corner, not $handoff_corners" }

read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$handoff_corners -cell_name $design $stage_output.lib
