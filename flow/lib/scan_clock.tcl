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
# One strong inverter beside the port, the only load of the port's weak driver, and for each mux a
# strong inverter a third of the way to it, as the tree builder feeds each functional mux from its
# port through a pair of inverters. Buffers beside the port left the core mux's output 0.52 ns after
# the functional feed's in route-42, an inverter for each mux beside the port gave the port a
# 0.52 ns slew in route-45, and a pair of its own for the farthest mux came out slower in route-47.
set micron [$block getDbUnitsPerMicron]
set port_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $micron}]
set port_y [expr {[[$block getCoreArea] yMax] / double($micron) - 5.0}]
set port_inverter [odb::dbInst_create $block [[ord::get_db] findMaster $scan_feed_cells(port)] scan_clock_port]
set inner_net [odb::dbNet_create $block scan_clock_inner]
$inner_net setSigType CLOCK
[$port_inverter findITerm A] connect $scan_net
[$port_inverter findITerm Y] connect $inner_net
$port_inverter setLocation [expr {int($port_x * $micron)}] [expr {int($port_y * $micron)}]
$port_inverter setPlacementStatus PLACED
set feed 0
foreach mux $muxes {
  lassign [location_of $mux] x y
  set mux_pin [$mux findITerm A1]
  set branch_inverter [odb::dbInst_create $block [[ord::get_db] findMaster $scan_feed_cells(branch)] scan_clock_branch_$feed]
  set branch_net [odb::dbNet_create $block scan_clock_branch_net_$feed]
  $branch_net setSigType CLOCK
  [$branch_inverter findITerm A] connect $inner_net
  [$branch_inverter findITerm Y] connect $branch_net
  $mux_pin disconnect
  $mux_pin connect $branch_net
  set branch_x [expr {$port_x + ($x - $port_x) * $scan_feed_branch_share}]
  set branch_y [expr {$port_y + ($y - $port_y) * $scan_feed_branch_share}]
  $branch_inverter setLocation [expr {int($branch_x * $micron)}] [expr {int($branch_y * $micron)}]
  $branch_inverter setPlacementStatus PLACED
  incr feed
}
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
