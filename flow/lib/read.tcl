set design $::env(FLOW_DESIGN)
source flow/$design/setup.tcl
set stage_input $::env(FLOW_INPUT)
set stage_output $::env(FLOW_OUTPUT)
set report_dir $::env(FLOW_REPORTS)
file mkdir [file dirname $stage_output] $report_dir

# LIBRARIES
# Stages from the clock tree on time the slow and the fast corner together. The memories have a
# typical view only, which serves both.
set flow_corners [expr {[info exists both_corners] ? [list $slow_corner $fast_corner] : [list $slow_corner]}]
if {[llength $flow_corners] > 1} {
  define_corners {*}$flow_corners
  foreach corner $flow_corners {
    read_liberty -corner $corner $corner_lib($corner)
    foreach lib $memory_libs { read_liberty -corner $corner $lib }
  }
} else {
  read_liberty $slow_lib
  foreach lib $memory_libs { read_liberty $lib }
}

# DESIGN
if {[file extension $stage_input] eq ".odb"} {
  read_db $stage_input
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $memory_lefs { read_lef $lef }
  read_verilog $stage_input
  link_design $design
}
set block [ord::get_db_block]

# WIRES
source $rc_script
set_dont_use $dont_use

# CONSTRAINTS
# Every query in a constraint file must find something. A name that matches nothing would leave a
# constraint out without more than a warning, so the queries are made strict while the file is read.
proc read_constraints {sdc_file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} { error "constraint query matches nothing: QUERY $args" }
      return $found
    }]
  }
  set failed [catch { read_sdc $sdc_file } message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} { error "$sdc_file: $message" }
}

set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
read_constraints constraints/${design}_$mode.sdc
