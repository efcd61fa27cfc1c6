set both_corners 1
set clock_tree_built 1
source flow/lib/read.tcl
source flow/lib/checks.tcl
set_propagated_clock [all_clocks]

# PARASITICS
source flow/lib/extract.tcl

# SLEW REPORT
# The timer's own slew report, read against the limit less the routed repair's margin, because
# sign-off's extraction reads some slews up to a fifth above ours. A resized driver keeps its net's
# extracted wire, so the report after each step foretells the routed slews closely. The limit is the
# one that the constraints set, as the report gives it for the pin nearest to it.
with_output_to_variable text { report_check_types -max_slew -digits 4 }
if {![regexp -line {^\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+ \((MET|VIOLATED)\)$} $text -> slew_limit]} {
  error "no slew limit in the timer's report:\n$text"
}
set slew_target [expr {$slew_limit * (1.0 - $slew_margin / 100.0)}]

proc pin_of {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} { return $bterm }
  set at [string last / $name]
  set inst_name [string range $name 0 [expr {$at - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
  if {$inst eq "NULL"} { error "slew report names $name, which the layout lacks" }
  set iterm [$inst findITerm [string range $name [expr {$at + 1}] end]]
  if {$iterm eq "NULL"} { error "slew report names $name, which the layout lacks" }
  return $iterm
}

# The mode's constants leave the nets that they hold without a slew, but sign-off judges those nets
# too: route-46 passed this stage and then failed sign-off at two pins of the scan_en tree (0.571 ns).
# The constants are lifted while the slews are read, and set again after.
proc case_constants {} {
  global design mode
  set file [open constraints/${design}_$mode.sdc]
  set constants {}
  foreach line [split [read $file] \n] {
    if {![string match set_case_analysis* [string trim $line]]} continue
    if {![regexp {^\s*set_case_analysis\s+([01])\s+(\[get_ports [^]]+\])\s*$} $line -> value query]} {
      error "unparsed case analysis in constraints/${design}_$mode.sdc: $line"
    }
    lappend constants [list $value $query]
  }
  close $file
  if {![llength $constants]} { error "constraints/${design}_$mode.sdc sets no case analysis to lift" }
  return $constants
}
set case_constants [case_constants]

proc slow_nets {target} {
  global block slew_limit case_constants
  foreach constant $case_constants { unset_case_analysis [uplevel #0 [list subst [lindex $constant 1]]] }
  set_max_transition $target [current_design]
  with_output_to_variable text { report_check_types -max_slew -violators -digits 4 }
  set_max_transition $slew_limit [current_design]
  foreach constant $case_constants { set_case_analysis [lindex $constant 0] [uplevel #0 [list subst [lindex $constant 1]]] }
  set nets {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "max slew*" $line] || [string match "Pin *" $line] || [string match -* $line]} continue
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $line -> name slew]} {
      error "unparsed line in the slew report: $line"
    }
    set net [[pin_of $name] getNet]
    if {$net eq "NULL"} { error "$name is over the slew target on no net" }
    if {![dict exists $nets $net] || [dict get $nets $net] < $slew} { dict set nets $net $slew }
  }
  return $nets
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# DRIVE STRENGTHS
# Each family's sizes in the cell library, less the cells that the flow does not use.
set sizes {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {![regexp {^(.*)_([0-9]+)$} $name -> family size]} continue
    set barred 0
    foreach pattern $dont_use { if {[string match $pattern $name]} { set barred 1 } }
    if {!$barred} { dict lappend sizes $family $size }
  }
}

proc next_size {master} {
  global sizes
  if {![regexp {^(.*)_([0-9]+)$} $master -> family size] || ![dict exists $sizes $family]} { return "" }
  foreach larger [lsort -integer [dict get $sizes $family]] {
    if {$larger > $size} { return ${family}_$larger }
  }
  return ""
}

# RESIZE
# Fill and decap leave the rows, so that the larger cells find room. A driver steps one size up while
# its net stays over the target, and every step is timed again, since the larger input pin also loads
# the net ahead of it. A clock net's driver steps up only within the tree's own cells: the tree builder
# can leave a long upper net over the limit once the gates have climbed onto it (route-62, 1,270 um
# on a clkinv_8 at 0.62 ns). The held scan clock feed is left to the tree.
remove_fillers
global_route -start_incremental

set before [slow_nets $slew_target]
puts "slew eco: [dict size $before] nets over [format %.3f $slew_target] ns"
set resized {}
set left {}
for {set step 0} {$step < $slew_eco_steps} {incr step} {
  set nets [slow_nets $slew_target]
  set changed 0
  dict for {net slew} $nets {
    set driver [driver_of $net]
    set reason ""
    if {[$net getSigType] eq "CLOCK" && ($driver eq "NULL" ||
        [lsearch -exact $clock_tree_cells [next_size [[$driver getMaster] getName]]] < 0)} {
      set reason "clock net"
    } elseif {[$net isDoNotTouch]} {
      set reason "held net"
    } elseif {$driver eq "NULL"} {
      set reason "driven by a port"
    } elseif {[$driver isDoNotTouch]} {
      set reason "held driver"
    }
    set larger [expr {$reason eq "" ? [next_size [[$driver getMaster] getName]] : ""}]
    if {$reason eq "" && $larger eq ""} { set reason "largest [[$driver getMaster] getName]" }
    if {$reason ne ""} {
      dict set left [$net getName] [list $slew $reason]
      continue
    }
    puts [format "slew eco step %d: %-40s %.3f ns, %s to %s" $step [$net getName] $slew \
      [$driver getName] [regsub {^sky130_fd_sc_hd__} $larger {}]]
    if {![dict exists $resized $driver]} { dict set resized $driver [[$driver getMaster] getName] }
    replace_cell [get_cells [$driver getName]] $larger
    set changed 1
  }
  if {!$changed} break
}
set after [slow_nets $slew_target]
puts "slew eco: [dict size $resized] drivers resized, [dict size $after] nets still over [format %.3f $slew_target] ns"
set left [dict map {net slew} $after {
  set name [$net getName]
  list $slew [expr {[dict exists $left $name] ? [lindex [dict get $left $name] 1] : "out of steps"}]
}]
dict for {net entry} $left { puts "slew eco: [$net getName] left at [format %.3f [lindex $entry 0]] ns ([lindex $entry 1])" }

# LEGALIZE
# Every other cell is locked, so that only the resized drivers can move. With nothing resized the
# stage only lays the fill again.
if {[dict size $resized]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $resized $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters $tie_master -left 1 -right 1
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  # ROUTE THE TOUCHED NETS
  # Only the nets on the resized drivers lose their wires, the rest keep their routing.
  set touched {}
  dict for {inst master} $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $touched $net]} continue
      dict set touched $net 1
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  puts "slew eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$clock_top
  set drc_report $report_dir/[file tail $stage_output]_drc.rpt
  detailed_route -output_drc $drc_report -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top

  # ANTENNAS
  # A rerouted net can break a ratio again. Each round of diodes costs another detailed route.
  for {set round 0} {$round < 3} {incr round} {
    set antenna_count [check_antennas -report_file $report_dir/[file tail $stage_output]_antennas.rpt]
    puts "slew eco antenna round $round: $antenna_count nets"
    if {$antenna_count == 0} break
    repair_antennas $diode_master -ratio_margin $eco_antenna_margin
    detailed_route -output_drc $drc_report -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top
  }
  if {$antenna_count} { error "slew eco: $antenna_count nets still break an antenna rule" }
}

# FILL
filler_placement $fill_masters
global_connect
check_placement -verbose

check_supplies $block $power_net $ground_net
check_endpoints $mode
source flow/lib/save.tcl

# RESIZED DRIVERS
set report [open $report_dir/[file tail $stage_output].rpt w]
puts $report "slew target [format %.3f $slew_target] ns, nets over it: [dict size $before] before, [dict size $after] after resizing"
dict for {inst master} $resized {
  puts $report [format "%-40s %-28s %s" [$inst getName] [regsub {^sky130_fd_sc_hd__} $master {}] \
    [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]]
}
dict for {net entry} $left { puts $report "left [$net getName] [format %.3f [lindex $entry 0]] ns ([lindex $entry 1])" }
close $report
