set design $::env(FLOW_DESIGN)
source flow/$design/setup.tcl
set stage_input $::env(FLOW_INPUT)
set stage_output $::env(FLOW_OUTPUT)
file mkdir [file dirname $stage_output]

# LIBRARIES
# A session of a timing model loads its own corner alone. With both loaded, the fast model would take
# the slow corner's delays on some arcs and hide hold misses at the top level.
set handoff_corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : [list $slow_corner $fast_corner]}]
define_corners {*}$handoff_corners
foreach corner $handoff_corners {
  read_liberty -corner $corner $corner_lib($corner)
  foreach lib $memory_libs { read_liberty -corner $corner $lib }
}

# LAYOUT AND PARASITICS
# The parasitics are read ahead of any constraints, so that the port budgets take their reference
# registers from the extracted clock trees.
read_db $stage_input
source $rc_script
foreach corner $handoff_corners {
  read_spef -corner $corner $::env(FLOW_SPEF).$corner.spef
}
