source flow/lib/handoff_read.tcl

read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
write_sdc $stage_output.sdc
