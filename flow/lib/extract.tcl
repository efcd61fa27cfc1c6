# PARASITICS OF THE ROUTED LAYOUT
# Each corner gets its own extraction: the slow one with the maximum RC rules, the fast one with the
# minimum, as sign-off pairs them.
foreach corner $flow_corners {
  extract_parasitics -ext_model_file $rc_rules($corner)
  write_spef $report_dir/[file tail $stage_output].$corner.spef
}
foreach corner $flow_corners {
  read_spef -corner $corner $report_dir/[file tail $stage_output].$corner.spef
}
