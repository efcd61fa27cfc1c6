set both_corners 1
set clock_tree_built 1
source flow/lib/read.tcl
source flow/lib/checks.tcl
set_propagated_clock [all_clocks]

# DIODES FOR THE REFUSED NETS
# Each gate pin on the list of the open antenna check gets a diode beside its cell. The rows are
# emptied of fill first, and only the nets that gain a diode are routed again. A net that already has a
# diode of an earlier round gets its gate cell one size up instead: on a long met4 net three diodes
# raised the side-area limit by under 5%, while the ratio falls with the gate area.
set diode [[ord::get_db] findMaster $diode_master]
set list_file [open $report_dir/antenna_nets.txt]
set entries [split [string trim [read $list_file]] \n]
close $list_file
remove_fillers
global_route -start_incremental
set count 0
set serial 0
set resized 0
set buffered 0
foreach entry $entries {
  if {[string trim $entry] eq ""} continue
  set net [$block findNet [lindex $entry 0]]
  if {$net eq "NULL"} { error "antenna list names [lindex $entry 0], which the layout lacks" }
  set repaired 0
  foreach iterm [$net getITerms] {
    if {[string match antenna_diode_* [[$iterm getInst] getName]]} { set repaired 1 }
  }
  foreach pin [lrange $entry 1 end] {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} { error "antenna list names $pin, whose cell the layout lacks" }
    if {[[$inst getMaster] isBlock]} {
      # A memory pin has the smallest gate area of all, and a diode beside it was not enough on a long
      # met4 net into u_result_hi in route-46 (ratio 8,451 against 3,834). A buffer beside the pin
      # leaves the pin a short wire of its own and puts the long one on the buffer's larger gate.
      set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
      if {$iterm eq "NULL"} { error "antenna list names $pin, which its memory lacks" }
      set found [get_pins [string map {[ \\[ ] \\]} $pin]]
      if {[llength $found] != 1} { error "antenna list names $pin, which the timer finds [llength $found] times" }
      set box [$iterm getBBox]
      set micron [$block getDbUnitsPerMicron]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      set added [insert_buffer -buffer_cell $antenna_buffer_master -load_pins $found \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]] \
        -buffer_name antenna_buffer -net_name antenna_buffer]
      puts "antenna repair: [get_full_name $added] ahead of $pin"
      incr buffered
      continue
    }
    if {$repaired && [regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] -> family size]} {
      set larger [lsearch -inline -all -not -exact [lmap step {1 2 4 8} {
        expr {$step > $size && [[ord::get_db] findMaster $family$step] ne "NULL" ? "$family$step" : ""}
      }] {}]
      if {[llength $larger]} {
        puts "antenna repair: [$inst getName] [[$inst getMaster] getName] to [lindex $larger 0]"
        replace_cell [get_cells [$inst getName]] [lindex $larger 0]
        incr resized
        continue
      }
    }
    lassign [$inst getLocation] x y
    while {[$block findInst antenna_diode_$serial] ne "NULL"} { incr serial }
    set added [odb::dbInst_create $block $diode antenna_diode_$serial]
    $added setLocation $x $y
    $added setPlacementStatus PLACED
    [$added findITerm DIODE] connect $net
    incr count
  }
}
puts "antenna repair: $count diodes, $buffered memory pin buffers and $resized larger gates on [llength $entries] nets"
global_connect
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement -verbose
global_route -end_incremental
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$clock_top
detailed_route -output_drc $report_dir/11_antenna_drc.rpt -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top
filler_placement $fill_masters
global_connect
check_placement -verbose

check_supplies $block $power_net $ground_net
check_endpoints $mode
source flow/lib/save.tcl
