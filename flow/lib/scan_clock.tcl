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
# Each mux gets its own strong buffer beside the port, and a repeater halfway to it where it lies
# farther than the span, so that the three branches load the port alike and the feed is no slower
# than a functional clock's. The tree builder's own feed padded the near muxes by over 2 ns to match
# the late smp_clk tree, which the balance below does with far fewer cells.
set micron [$block getDbUnitsPerMicron]
set port_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $micron}]
set port_y [expr {[[$block getCoreArea] yMax] / double($micron) - 5.0}]
foreach mux $muxes {
  lassign [location_of $mux] x y
  set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
  set first [$mux getName]/A1
  if {$distance > $scan_feed_span} {
    set repeater [insert_buffer -buffer_cell $scan_feed_cells(repeater) -load_pins [list $first] \
      -location [list [expr {($x + $port_x) / 2}] [expr {($y + $port_y) / 2}]] -buffer_name scan_clock_repeater -net_name scan_clock_repeater]
    set first [expr {[catch { $repeater getName } name] ? [get_full_name $repeater] : $name}]/A
  }
  insert_buffer -buffer_cell $scan_feed_cells(branch) -load_pins [list $first] -location [list $port_x $port_y] \
    -buffer_name scan_clock_branch -net_name scan_clock_branch
}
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
