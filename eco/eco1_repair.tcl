set both_corners 1
set clock_tree_built 1
source flow/lib/read.tcl
source flow/lib/checks.tcl
set_propagated_clock [all_clocks]

set eco_prefix eco1_repair_
set added_cells {}
set removed_cells {}
source eco/eco1_procs.tcl

# SLEW REPAIR OF THE ECO'S NETS
# The edit left long wires across the core and new loads on small register outputs. Every net that
# the edit did not touch, every clock net and every cell of release 1.0 are held, so the repair can
# only buffer the edit's own nets and those of its buffers, and resize the ECO's own cells. Every
# cell is locked in place while the repair runs, since its legalizer would otherwise push neighbours
# aside, and the buffers take free row positions like the edit's cells. The repair's wire estimate
# can fall short of the routed wire, so rounds of extraction, repair and routing go on until a round
# changes nothing.
set repairable [dict create]
set listing [open $report_dir/eco1_nets.txt]
foreach name [split [string trim [read $listing]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "the edit's net $name is not in the layout" }
  if {[$net getSigType] ni {CLOCK POWER GROUND}} { dict set repairable $net 1 }
}
close $listing
set eco_cells [dict create]
set listing [open $report_dir/eco1_cells.txt]
foreach line [split [read $listing] \n] {
  if {[lindex $line 0] eq "added"} { dict set eco_cells [lindex $line 1] 1 }
}
close $listing

set repair_rounds 5
for {set round 1} {$round <= $repair_rounds} {incr round} {
  source flow/lib/extract.tcl
  global_route -start_incremental
  set touched_nets {}
  set round_cells {}
  set resized 0
  set masters [dict create]
  set statuses [dict create]
  foreach inst [$block getInsts] {
    dict set masters $inst [[$inst getMaster] getName]
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setDoNotTouch [expr {![dict exists $eco_cells [$inst getName]]}]
    $inst setPlacementStatus LOCKED
  }
  foreach net [$block getNets] {
    if {![dict exists $repairable $net]} { $net setDoNotTouch 1 }
  }
  repair_design -slew_margin $slew_margin
  foreach net [$block getNets] { $net setDoNotTouch 0 }

  foreach inst [$block getInsts] {
    if {[dict exists $masters $inst]} {
      $inst setDoNotTouch 0
      $inst setPlacementStatus [dict get $statuses $inst]
      if {[[$inst getMaster] getName] eq [dict get $masters $inst]} continue
      if {![dict exists $eco_cells [$inst getName]]} { error "the repair resized the held cell [$inst getName]" }
      lassign [center $inst] x y
      place_near $inst $x $y
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { touch [$iterm getNet] }
      }
      puts "eco: round $round resized [$inst getName] to [[$inst getMaster] getName]"
      incr resized
      continue
    }
    dict set eco_cells [$inst getName] 1
    lappend round_cells $inst
    lassign [center $inst] x y
    place_near $inst $x $y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        touch $net
        dict set repairable $net 1
      }
    }
    puts "eco: round $round repair buffer [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
  }
  puts "eco: round $round, [llength $round_cells] repair buffers, $resized resized"
  if {![llength $round_cells] && !$resized} {
    global_route -end_incremental
    break
  }
  set added_cells [concat $added_cells $round_cells]
  global_connect
  check_placement -verbose
  write_db $stage_output.repair$round.odb

  # The buffered nets are routed again.
  foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  set_routing_layers -signal $signal_bottom-$signal_top -clock $signal_bottom-$signal_top
  detailed_route -output_drc $report_dir/[file tail $stage_output]_drc.rpt -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top
}
if {$round > $repair_rounds} { error "the slew repair still added buffers in round $repair_rounds" }

set listing [open $report_dir/eco1_cells.txt a]
foreach inst $added_cells { puts $listing "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]" }
foreach name $removed_cells { puts $listing "removed $name" }
close $listing
puts "eco: [llength $added_cells] repair buffers, [llength $removed_cells] fill cells removed"

# FILL
# Only the gaps that the new cells left are filled, so every older fill cell keeps its name and place.
filler_placement -prefix eco1_FILLER_ $fill_masters
global_connect
check_placement -verbose
check_antennas -report_file $report_dir/[file tail $stage_output]_antennas.rpt

check_supplies $block $power_net $ground_net
check_endpoints $mode
source flow/lib/save.tcl
