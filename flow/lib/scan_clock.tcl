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
# The scan clock reaches the mux of the domain whose tree ends latest as the tree builder feeds a
# functional mux from its port: an inverter beside the port, and a strong inverter, the trunk, beside
# the last cell of the functional feed to the same mux. The other muxes take taps: an inverter on the
# port inverter's output or a buffer on the trunk's output, placed a share of the way to their mux.
# In route-52 one strong inverter beside the port for all three muxes loaded the port's weak driver
# with 0.043 pF, and the scan clock reached the core mux 0.21 ns after the functional clock
# (runs/clock_gating.rst). The port inverter drives only the trunk and one tap, beside it.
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
proc feed_mux {domain} {
  global block muxes
  set mux [$block findInst u_clock_reset/u_${domain}_clock_mux/u_cell]
  if {$mux eq "NULL" || $mux ni $muxes} { error "the scan feed names a domain $domain without a clock mux" }
  return $mux
}
proc place_at {inst x y} {
  global micron
  $inst setLocation [expr {int($x * $micron)}] [expr {int($y * $micron)}]
  $inst setPlacementStatus PLACED
}
proc inverts {master} { regexp {__(clk)?inv_} $master }
lassign $scan_feed_trunk trunk_domain trunk_master
if {![inverts $scan_feed_cells(port)] || ![inverts $trunk_master]} {
  error "the scan feed's port cell $scan_feed_cells(port) and trunk cell $trunk_master must both invert"
}
set port_inverter [odb::dbInst_create $block [[ord::get_db] findMaster $scan_feed_cells(port)] scan_clock_port]
set inner_net [odb::dbNet_create $block scan_clock_inner]
$inner_net setSigType CLOCK
[$port_inverter findITerm A] connect $scan_net
[output_of $port_inverter] connect $inner_net
place_at $port_inverter $port_x $port_y

set trunk_mux [feed_mux $trunk_domain]
# The trunk inverter stands two rows above the last cell of the same mux's functional feed, where the
# tree builder found room clear of the memories; the two ports lie 10 um apart.
set functional_driver ""
foreach iterm [[[$trunk_mux findITerm A0] getNet] getITerms] {
  if {[$iterm isOutputSignal]} { set functional_driver [$iterm getInst] }
}
if {$functional_driver eq "" || ![regexp {__(clk)?(buf|inv)_} [[$functional_driver getMaster] getName]]} {
  error "the functional input of [$trunk_mux getName] has no tree cell to stand beside"
}
lassign [location_of $functional_driver] trunk_x trunk_y
set trunk_y [expr {$trunk_y + 2 * 2.72}]
set trunk_inverter [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_master] scan_clock_trunk]
set trunk_net [odb::dbNet_create $block scan_clock_trunk_net]
$trunk_net setSigType CLOCK
[$trunk_inverter findITerm A] connect $inner_net
[output_of $trunk_inverter] connect $trunk_net
place_at $trunk_inverter $trunk_x $trunk_y
set mux_pin [$trunk_mux findITerm A1]
$mux_pin disconnect
$mux_pin connect $trunk_net
set feed_nets [list $inner_net $trunk_net]
set fed [list $trunk_domain]

foreach {domain master source share} $scan_feed_taps {
  # A tap on the port inverter's output inverts, one on the trunk's output does not, so that every
  # mux sees the clock's own polarity.
  switch -- $source {
    port { set source_inst $port_inverter; set source_net $inner_net; set must_invert 1 }
    trunk { set source_inst $trunk_inverter; set source_net $trunk_net; set must_invert 0 }
    default { error "the scan feed's tap for $domain names the source $source, not port or trunk" }
  }
  if {[inverts $master] != $must_invert} { error "the scan feed's tap cell $master for $domain on the $source net keeps the wrong polarity" }
  set mux [feed_mux $domain]
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $master] scan_clock_tap_$domain]
  set tap_net [odb::dbNet_create $block scan_clock_tap_net_$domain]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $source_net
  [output_of $tap] connect $tap_net
  set mux_pin [$mux findITerm A1]
  $mux_pin disconnect
  $mux_pin connect $tap_net
  # This share of the way from its source cell to its mux, and at least 10 um towards the mux.
  lassign [location_of $source_inst] from_x from_y
  lassign [location_of $mux] x y
  set tap_x [expr {$from_x + ($x - $from_x) * $share}]
  set tap_y [expr {$from_y + ($y - $from_y) * $share}]
  if {abs($tap_x - $from_x) < 10.0} { set tap_x [expr {$from_x + ($x > $from_x ? 10.0 : -10.0)}] }
  place_at $tap $tap_x $tap_y
  lappend feed_nets $tap_net
  lappend fed $domain
}
if {[llength [lsort -unique $fed]] != 3} { error "the scan feed reaches [llength [lsort -unique $fed]] domains, not the three" }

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
foreach net $feed_nets {
  $net setNonDefaultRule $feed_rule
  incr ruled
}
puts "scan clock feed: $ruled nets on the rule [$feed_rule getName]"
global_connect
read_constraints constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]

# BALANCE
# The delay cells that bring every domain to the latest mean in shift mode go in only on the routed
# layout, on extracted wires. Placed on estimated wires here, they overshot: three cells made cfg_clk
# the latest domain in shift mode in route-65 (3.617 ns against 3.440 for core_clk once routed).
hold_scan_feed 1

# LEGALIZE
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement -verbose

check_supplies $block $power_net $ground_net
source flow/lib/save.tcl
