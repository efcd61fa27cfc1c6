set both_corners 1
set clock_tree_built 1
source flow/lib/read.tcl
source flow/lib/checks.tcl
source flow/lib/clock_balance.tcl

# OLD FEED
# Placement repair buffered the scan clock as a data net. Those cells go, and the port drives the
# scan inputs of the three muxes directly until the feed is built as a clock tree.
set scan_net [[$block findBTerm scan_clk] getNet]
set old_cells {}
set old_nets {}
set mux_inputs {}
set nets [list $scan_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$inst in $muxes} {
      if {[[$iterm getMTerm] getName] ne "A1"} { error "scan_clk reaches [$inst getName] at [[$iterm getMTerm] getName]" }
      lappend mux_inputs $iterm
      continue
    }
    if {![regexp {__(clk)?(buf|inv|bufinv)_} [[$inst getMaster] getName]]} {
      error "scan_clk reaches [$inst getName] ([[$inst getMaster] getName]) before a mux"
    }
    lappend old_cells $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
        lappend old_nets [$output getNet]
      }
    }
  }
}
if {[llength $mux_inputs] != 3} { error "scan_clk reaches [llength $mux_inputs] mux inputs, not 3" }
foreach iterm $mux_inputs {
  $iterm disconnect
  $iterm connect $scan_net
}
foreach inst $old_cells { odb::dbInst_destroy $inst }
foreach net $old_nets { odb::dbNet_destroy $net }
puts "scan clock feed: [llength $old_cells] repair cells removed"

# NEW FEED
# One strong cell beside the port, the only load of the port's weak driver, and for each group of
# muxes in the setup a strong cell part of the way to the group's mean place, as the tree builder
# feeds each functional mux from its port through a pair of inverters. Buffers beside the port left
# the core mux's output 0.52 ns after the functional feed's in route-42, an inverter for each mux
# beside the port gave the port a 0.52 ns slew in route-45, and a pair of its own for the farthest
# mux came out slower in route-47. A small inverter beside the port and a buffer pair were slower
# than a strong inverter pair on three branches (runs/clock_gating.rst). The cells must keep the
# clock's polarity.
set micron [$block getDbUnitsPerMicron]
set port_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $micron}]
set port_y [expr {[[$block getCoreArea] yMax] / double($micron) - 5.0}]
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "[$inst getName] has no output pin"
}
set inversions [llength [lsearch -all -regexp [list $scan_feed_cells(port) $scan_feed_cells(branch)] {__clkinv|__inv}]]
if {$inversions % 2} { error "the scan feed's cells $scan_feed_cells(port) and $scan_feed_cells(branch) invert the clock" }
set port_inverter [odb::dbInst_create $block [[ord::get_db] findMaster $scan_feed_cells(port)] scan_clock_port]
set inner_net [odb::dbNet_create $block scan_clock_inner]
$inner_net setSigType CLOCK
[$port_inverter findITerm A] connect $scan_net
[output_of $port_inverter] connect $inner_net
$port_inverter setLocation [expr {int($port_x * $micron)}] [expr {int($port_y * $micron)}]
$port_inverter setPlacementStatus PLACED
set feed 0
set branch_nets {}
foreach branch $scan_feed_branches {
  set domains [lrange $branch 0 end-1]
  set share [lindex $branch end]
  set sum_x 0.0
  set sum_y 0.0
  set group {}
  foreach domain $domains {
    set mux [$block findInst u_clock_reset/u_${domain}_clock_mux/u_cell]
    if {$mux eq "NULL" || $mux ni $muxes} { error "the scan feed names a domain $domain without a clock mux" }
    lassign [location_of $mux] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend group $mux
  }
  set branch_inverter [odb::dbInst_create $block [[ord::get_db] findMaster $scan_feed_cells(branch)] scan_clock_branch_$feed]
  set branch_net [odb::dbNet_create $block scan_clock_branch_net_$feed]
  $branch_net setSigType CLOCK
  [$branch_inverter findITerm A] connect $inner_net
  [output_of $branch_inverter] connect $branch_net
  foreach mux $group {
    set mux_pin [$mux findITerm A1]
    $mux_pin disconnect
    $mux_pin connect $branch_net
  }
  set branch_x [expr {$port_x + ($sum_x / [llength $group] - $port_x) * $share}]
  set branch_y [expr {$port_y + ($sum_y / [llength $group] - $port_y) * $share}]
  $branch_inverter setLocation [expr {int($branch_x * $micron)}] [expr {int($branch_y * $micron)}]
  $branch_inverter setPlacementStatus PLACED
  lappend branch_nets $branch_net
  incr feed
}
set fed [lsort -unique [concat {*}[lmap branch $scan_feed_branches { lrange $branch 0 end-1 }]]]
if {[llength $fed] != 3} { error "the scan feed's branches reach [llength $fed] domains, not the three" }

# WIRE RULE
# The feed's nets take the wide, spaced rule that the tree builder gave the functional feeds. On the
# default rule the scan feed to the core mux arrived at a 0.32 ns slew after a 0.13 ns wire in
# route-46, where the functional feed of the same length, on the wide rule, had 0.17 and 0.02 ns.
set feed_rule NULL
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set feed_rule [[[output_of [$iterm getInst]] getNet] getNonDefaultRule]
    break
  }
}
if {$feed_rule eq "NULL"} { error "the functional feed of core_clk has no wire rule to copy" }
set ruled 0
foreach net [list $inner_net {*}$branch_nets] {
  $net setNonDefaultRule $feed_rule
  incr ruled
}
puts "scan clock feed: $ruled nets on the rule [$feed_rule getName]"
global_connect
read_constraints constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]

# BALANCE
# Delay cells ahead of the scan input of the early muxes bring every domain to the latest mean, so
# that the scan clock has one tree in shift mode. The routed repair trims it again on extracted wires.
balance_scan_clock estimated
hold_scan_feed 1

# LEGALIZE
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement -verbose

check_supplies $block $power_net $ground_net
source flow/lib/save.tcl
