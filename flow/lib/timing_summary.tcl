# TIMING SUMMARY
# Setup and hold of each clock at each corner, the bounds on crossings and asynchronous ports, and
# recovery and removal at the reset pins, in ns.
proc slack_sum {group delay corner} {
  set paths [find_timing_paths -path_group [list $group] -path_delay $delay -scenes $corner -group_path_count 100000 -slack_max 0]
  set total 0.0
  foreach path_end $paths { set total [expr {$total + [get_property $path_end slack]}] }
  list [llength $paths] $total
}

proc worst_slack {group delay corner} {
  set paths [find_timing_paths -path_group [list $group] -path_delay $delay -scenes $corner -group_path_count 1]
  expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "n/a"}
}

proc timing_summary {file state} {
  global mode flow_corners block tap_master
  set summary [open $file w]
  puts $summary "mode $mode, $state, propagated clocks"
  puts $summary [format "%-13s %-10s %9s %10s %6s %9s %10s %6s" corner group setup_wns setup_tns fails hold_wns hold_tns fails]
  set groups [concat [lsort [lmap clock [all_clocks] { get_name $clock }]] {{path delay} asynchronous}]
  foreach corner $flow_corners {
    foreach group $groups {
      lassign [slack_sum $group max $corner] setup_count setup_tns
      lassign [slack_sum $group min $corner] hold_count hold_tns
      puts $summary [format "%-13s %-10s %9s %10.3f %6d %9s %10.3f %6d" $corner [lindex $group 0] \
        [worst_slack $group max $corner] $setup_tns $setup_count [worst_slack $group min $corner] $hold_tns $hold_count]
    }
  }
  with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  puts $summary "limit violators: [expr {[string trim $limits] eq "" ? "none" : [regexp -all {\(VIOLATED\)} $limits]}]"
  with_output_to_variable area { report_design_area }
  puts $summary [string trim $area]
  set counts {memories 0 taps 0 physical 0 cells 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts memories
    } elseif {$name eq $tap_master} {
      dict incr counts taps
    } elseif {[string match *__fill_* $name] || [string match *__decap_* $name]} {
      dict incr counts physical
    } else {
      dict incr counts cells
    }
  }
  puts $summary "instances: [dict get $counts cells] cells, [dict get $counts taps] taps,\
    [dict get $counts physical] fill and decap, [dict get $counts memories] memories"
  close $summary
}
