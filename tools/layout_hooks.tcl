# CLOCK TREE
# The router's tree builder takes its skew limit and slew aim as options of its own, which
# OpenROAD's tree builder lacks. It also copies clock gates and muxes where that shortens the tree,
# and the scan clock's feed expects exactly one mux for each domain, so copies are turned off.
proc clock_tree_limits {skew slew} {
  list -max_skew $skew -max_slew $slew -no_gate_clones
}

# TRIAL EDITS
# The clock tree steps try an edit and then keep it or take it back. The router opens a trial that
# it takes back with the wiring, parasitics and constraints (begin_trial, end_trial), and places,
# routes and extracts the edits of a routed layout in one command (follow_edits). OpenROAD's own
# commands have neither.
proc edit_trial_begin {} {
  begin_trial
}

proc edit_trial_end {keep} {
  if {$keep} { end_trial -keep } else { end_trial -undo }
}

# The first call opens the router's session of edits, which global_route -end_incremental closes.
proc routed_edits_open {} {
  follow_edits
}

proc routed_edits_follow {route_args extract_args} {
  follow_edits -detailed -route_args $route_args -extract_args $extract_args
}
