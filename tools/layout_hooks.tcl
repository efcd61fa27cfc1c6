# CLOCK TREE
# The router's tree builder takes its skew limit and slew aim as options of its own, which
# OpenROAD's tree builder lacks. It also copies clock gates and muxes where that shortens the tree,
# and the scan clock's feed expects exactly one mux for each domain, so copies are turned off.
proc clock_tree_limits {skew slew} {
  list -max_skew $skew -max_slew $slew -no_gate_clones
}
