source flow/lib/read.tcl
estimate_parasitics -placement

set suffix [expr {$mode eq "func" ? "" : "_$mode"}]
set detail [open $report_dir/6_placed_timing$suffix.rpt w]
set summary [open $report_dir/6_placed_timing$suffix.summary w]

# WORST PATHS BY CLOCK
# Logic depth counts the cells between launch and capture, the launching register left out.
proc logic_depth {path_end} {
  set depth 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} { incr depth }
  }
  expr {max($depth - 1, 0)}
}

puts $summary "mode $mode, corner ss_100C_1v60, placed, ideal clocks, estimated wires"
puts $summary [format "%-10s %9s %10s %9s  %s" clock setup_wns setup_tns hold_wns "worst path (depth)"]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set setup [find_timing_paths -path_group $clock -path_delay max -group_path_count 10 -sort_by_slack]
  set hold [find_timing_paths -path_group $clock -path_delay min -group_path_count 1]
  set wns [expr {[llength $setup] ? [get_property [lindex $setup 0] slack] : "n/a"}]
  set hold_wns [expr {[llength $hold] ? [get_property [lindex $hold 0] slack] : "n/a"}]
  set tns 0.0
  foreach path_end [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -slack_max 0] {
    set tns [expr {$tns + [get_property $path_end slack]}]
  }
  set worst ""
  if {[llength $setup]} {
    set path_end [lindex $setup 0]
    set worst "[get_full_name [get_property $path_end startpoint]] -> [get_full_name [get_property $path_end endpoint]] ([logic_depth $path_end])"
  }
  puts $summary [format "%-10s %9.3f %10.3f %9.3f  %s" $clock $wns $tns $hold_wns $worst]

  puts $detail "==== $clock: ten worst setup paths"
  foreach path_end $setup {
    puts $detail [format "%8.3f  depth %3d  %s -> %s" [get_property $path_end slack] [logic_depth $path_end] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}

# OTHER GROUPS
# Bounds on crossings and asynchronous ports, and recovery at the reset pins.
foreach group {{path delay} asynchronous} {
  set paths [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1]
  if {[llength $paths]} {
    set path_end [lindex $paths 0]
    puts $summary [format "%-10s %9.3f %10s %9s  %s -> %s" [lindex $group 0] [get_property $path_end slack] "" "" \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}

# FULL PATHS
puts $detail "\n==== worst path of each group in full"
close $detail
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $report_dir/6_placed_timing$suffix.rpt
report_checks -path_delay min -group_path_count 1 -digits 3 >> $report_dir/6_placed_timing$suffix.rpt

# ELECTRICAL AND SIZE
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
puts $summary "limit violators: [expr {[string trim $limits] eq "" ? "none" : [llength [regexp -all -inline {\(VIOLATED\)} $limits]]}]"
with_output_to_variable area { report_design_area }
puts $summary [string trim $area]
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr counts [expr {[$master isBlock] ? "memories" : [$master getName] eq $tap_master ? "taps" : "cells"}]
}
puts $summary "instances: [dict get $counts cells] cells, [dict get $counts taps] taps, [dict get $counts memories] memories"

# ROUTABILITY
# A trial global route, never saved. The router writes the congestion report only where it overflows.
if {$mode eq "func"} {
  set congestion_file $report_dir/6_congestion.rpt
  file delete $congestion_file
  set_routing_layers -signal $signal_bottom-$signal_top
  global_route -allow_congestion -congestion_report_file $congestion_file
  if {[file exists $congestion_file]} {
    set file [open $congestion_file]
    puts $summary "global route: [regexp -all {violation type:} [read $file]] congested gcell edges, in 6_congestion.rpt"
    close $file
  } else {
    puts $summary "global route: no overflow, no congestion report written"
  }
}
close $summary
