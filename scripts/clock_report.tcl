set both_corners 1
set clock_tree_built 1
source flow/lib/read.tcl

# LIMITS
set insertion_limit 3.5
set skew_limit 0.6
set port_offset_limit 0.3

# Port registers by mode: the registers behind the ports that have a budget on the mode's clocks.
set budget_ports(func) {adc_* s_axi_* m_axis_*}
set budget_ports(shift) {scan_in* scan_out*}

set failures 0
proc verdict {name ok text} {
  global failures report
  set line [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  puts $line
  puts $report $line
  if {!$ok} { incr failures }
}

# PARASITICS
# A routed layout is extracted, a placed one is estimated.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  source flow/lib/extract.tcl
} else {
  estimate_parasitics -placement
}
set report [open $report_dir/clock_tree_$mode.rpt w]
puts $report "clock trees of $stage_input, mode $mode, [expr {$routed ? "extracted" : "estimated"}] wires"

# ARRIVALS
# The arrival of each register's rising clock edge, midway between its early and late time. Clock
# gates, the clock muxes and the memories are no registers of a tree.
proc arrivals {clock corner} {
  set found {}
  foreach pin [all_registers -clock [get_clocks $clock] -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match *clkp* [get_property $cell ref_name]]} continue
    with_output_to_variable text { report_arrival -scene $corner -digits 5 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no rising arrival of $clock at [get_full_name $pin] in: $text"
    }
    dict set found [get_full_name $pin] [expr {($early + $late) / 2.0}]
  }
  return $found
}

# A register is a port register if a port with a budget reaches its data pin, or if its output
# reaches such a port.
proc port_registers {patterns} {
  set ports [get_ports -quiet $patterns]
  set registers {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach cell $cells {
      if {[get_full_name $cell] ne ""} { dict set registers [get_full_name $cell] 1 }
    }
  }
  return $registers
}

set_propagated_clock [all_clocks]
set port_cells [port_registers $budget_ports($mode)]
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach clock $clocks {
  if {![get_property [get_clocks $clock] propagated]} { verdict "$clock tree" 0 "the clock is ideal"; continue }
  foreach corner $flow_corners {
    set found [arrivals $clock $corner]
    if {![dict size $found]} { verdict "$clock $corner" 0 "no register found"; continue }
    set values [dict values $found]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    verdict "$clock $corner insertion" [expr {$latest <= $insertion_limit}] \
      [format "%d registers, mean %.3f, latest %.3f ns, limit %.1f" [llength $values] $mean $latest $insertion_limit]
    verdict "$clock $corner skew" [expr {$latest - $earliest <= $skew_limit}] \
      [format "%.3f ns (%.3f to %.3f), limit %.1f" [expr {$latest - $earliest}] $earliest $latest $skew_limit]
    set worst 0.0
    set worst_pin none
    set counted 0
    dict for {pin time} $found {
      if {![dict exists $port_cells [file dirname $pin]]} continue
      incr counted
      if {abs($time - $mean) > $worst} { set worst [expr {abs($time - $mean)}]; set worst_pin $pin }
    }
    if {$counted} {
      verdict "$clock $corner port registers" [expr {$worst <= $port_offset_limit}] \
        [format "%d registers, farthest %.3f ns from the mean (%s), limit %.1f" $counted $worst $worst_pin $port_offset_limit]
    }
  }
}

close $report
if {$failures} { error "clock trees: $failures checks failed" }
puts "clock trees: every check passed"
