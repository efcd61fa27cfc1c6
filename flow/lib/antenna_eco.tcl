set both_corners 1
set clock_tree_built 1
source flow/lib/read.tcl
source flow/lib/checks.tcl
set_propagated_clock [all_clocks]

# DIODES FOR THE REFUSED NETS
# Each gate pin on the list of the open antenna check gets a diode beside its cell. The rows are
# emptied of fill first, and only the nets that gain a diode are routed again.
set diode [[ord::get_db] findMaster $diode_master]
set list_file [open $report_dir/antenna_nets.txt]
set entries [split [string trim [read $list_file]] \n]
close $list_file
remove_fillers
global_route -start_incremental
set count 0
foreach entry $entries {
  if {[string trim $entry] eq ""} continue
  set net [$block findNet [lindex $entry 0]]
  if {$net eq "NULL"} { error "antenna list names [lindex $entry 0], which the layout lacks" }
  foreach pin [lrange $entry 1 end] {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} { error "antenna list names $pin, whose cell the layout lacks" }
    lassign [$inst getLocation] x y
    set added [odb::dbInst_create $block $diode antenna_diode_$count]
    $added setLocation $x $y
    $added setPlacementStatus PLACED
    [$added findITerm DIODE] connect $net
    incr count
  }
}
puts "antenna repair: $count diodes on [llength $entries] nets"
global_connect
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement -verbose
global_route -end_incremental
set_routing_layers -signal $signal_bottom-$signal_top -clock $signal_bottom-$signal_top
detailed_route -output_drc $report_dir/11_antenna_drc.rpt -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top
filler_placement $fill_masters
global_connect
check_placement -verbose

check_supplies $block $power_net $ground_net
check_endpoints $mode
source flow/lib/save.tcl
