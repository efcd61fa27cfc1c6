set both_corners 1
set clock_tree_built 1
source flow/lib/read.tcl
source flow/lib/checks.tcl
set_propagated_clock [all_clocks]

# The logic change of release 1.1 on the routed layout of release 1.0 (Tahr-TRK design review, case
# E5). Cells are found by name or by connection, never by the router's own names, and every cell
# that existed before stays where it is.
set eco_prefix eco1_
set touched_nets {}
set added_cells {}
set removed_cells {}

source eco/eco1_procs.tcl

# CLOCK TREES
# Every net that drives a register's clock pin is a leaf. It belongs to the tree whose root cell is
# found by walking up through the tree's buffers and inverters.
proc tree_root {net} {
  while 1 {
    set source [driver $net]
    if {$source eq "NULL"} { return "" }
    if {![is_buffer [$source getInst]]} { return [[$source getInst] getName] }
    set net [input_of [$source getInst]]
  }
}

set free_root u_clock_reset/u_core_clock_mux/u_cell
set gated_root u_clock_reset/u_core_clock_gate/u_cell
find_inst $free_root
find_inst $gated_root
set leaves [dict create $free_root {} $gated_root {}]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set clocks_registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} { set clocks_registers 1 }
  }
  if {!$clocks_registers} continue
  set root [tree_root $net]
  if {[dict exists $leaves $root]} { dict lappend leaves $root $net }
}
dict for {root nets} $leaves { puts "eco: [llength $nets] leaf nets under $root" }

proc nearest_leaf {root inst} {
  global leaves
  set best ""
  foreach net [dict get $leaves $root] {
    set gap [distance [center [[driver $net] getInst]] [center $inst]]
    if {$best eq "" || $gap < $best_gap} { set best $net; set best_gap $gap }
  }
  return $best
}

# SCAN CHAINS
# A chain link is an SCD pin, or a buffer of the shift-mode hold repair that feeds only chain links.
proc scan_links {net} {
  set links {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend links $iterm
    } elseif {[is_buffer $inst] && [output_of $inst] ne "NULL"} {
      set below [output_of $inst]
      set loads [expr {[llength [$below getITerms]] - 1}]
      if {$loads > 0 && [llength [scan_links $below]] == $loads && ![llength [$below getBTerms]]} { lappend links $iterm }
    }
  }
  return $links
}

# A removed flop hands its chain input to whatever it fed in the chain.
proc leave_chain {inst} {
  set chain_in [pin_net $inst SCD]
  set links [scan_links [pin_net $inst Q]]
  if {[llength $links] != 1} { error "[$inst getName] feeds [llength $links] chain links, not one" }
  attach [[lindex $links 0] getInst] [[[lindex $links 0] getMTerm] getName] $chain_in
}

# The scan enable comes from the local branch of the nearest scan flop of any chain.
proc nearest_scan_enable {inst} {
  global block added_cells
  set best ""
  foreach other [$block getInsts] {
    if {$other in $added_cells} continue
    set pin [$other findITerm SCE]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set gap [distance [center $other] [center $inst]]
    if {$best eq "" || $gap < $best_gap} { set best [$pin getNet]; set best_gap $gap }
  }
  return $best
}

# A new flop goes into the chain in front of the nearest old scan flop on the same clock.
proc join_chain {inst scan_flops} {
  set best ""
  foreach flop $scan_flops {
    set gap [distance [center $flop] [center $inst]]
    if {$best eq "" || $gap < $best_gap} { set best $flop; set best_gap $gap }
  }
  set chain_in [pin_net $best SCD]
  attach $inst SCD $chain_in
  attach $inst SCE [nearest_scan_enable $inst]
  attach $best SCD [pin_net $inst Q]
  feed $inst SCD
  feed $best SCD
  puts "eco: [$inst getName] joins the chain ahead of [$best getName]"
}

# A load far from its driver gets a buffer of its own beside the driver, so that a small flop does
# not drive a new long wire.
set feed_reach 150000
set feed_count 0
proc feed {inst pin} {
  global feed_reach feed_count eco_prefix
  set net [pin_net $inst $pin]
  set source [[driver $net] getInst]
  if {[distance [center $source] [center $inst]] <= $feed_reach} return
  set buffer [new_cell buf_4 ${eco_prefix}feed_buffer_$feed_count]
  lassign [center $source] x y
  place_near $buffer $x $y
  attach $buffer A $net
  attach $buffer X [new_net feed_$feed_count]
  attach $inst $pin [pin_net $buffer X]
  incr feed_count
  puts "eco: [$inst getName]/$pin fed through [$buffer getName] beside [$source getName]"
}

# RELEASE 1.0 SYNCHRONIZER
# The register domain's running level was synchronized on the gated core clock alone. Its two flops
# leave their chain and the layout, and the buffers that carried the level to them go with them.
set old_first [register {u_sequencer/u_cfg_running_sync/sync_stage1$_DFF_P_}]
set old_second [register {u_sequencer/u_cfg_running_sync/sync_stage2$_DFF_P_}]
set running_source [register {u_registers/running$_DFF_PP0_}]
set running_level [pin_net $running_source Q]
set registers_running [pin_net $old_second Q]
set sequencer_spot [center $old_second]

leave_chain $old_first
leave_chain $old_second
set old_input [pin_net $old_first D]
set old_between [pin_net $old_first Q]
remove_cell $old_first
remove_cell $old_second
drop_net $old_between
sweep_from $old_input

# FREE CLOCK SYNCHRONIZER AND HOLD
# The new flops sit at the free tree's leaf whose registers lie nearest to the register domain's
# running flop, which they read.
set running_spot [center $running_source]
set free_leaf ""
foreach net [dict get $leaves $free_root] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    set gap [distance [center [$iterm getInst]] $running_spot]
    if {$free_leaf eq "" || $gap < $free_gap} { set free_leaf $net; set free_gap $gap; set free_spot [center [$iterm getInst]] }
  }
}

set sync_first [new_cell sdfxtp_1 {u_clock_reset/u_cfg_running_sync/sync_stage1$_DFF_P_}]
set sync_second [new_cell sdfxtp_1 {u_clock_reset/u_cfg_running_sync/sync_stage2$_DFF_P_}]
set held [new_cell sdfxtp_1 {u_clock_reset/register_reset_held$_SDFFE_PP1P_}]
set held_next [new_cell a21bo_1 u_clock_reset/${eco_prefix}held_next]
set running_gate [new_cell and2b_4 u_clock_reset/${eco_prefix}registers_running]
set seen [new_cell sdfxtp_4 {u_sequencer/running_seen$_SDFF_PP0_}]

set running_first [new_net running_first]
set running_free [new_net running_free]
set held_level [new_net register_reset_held]
set held_input [new_net held_next]
set seen_level [new_net running_seen]

attach $sync_first D $running_level
attach $sync_first Q $running_first
attach $sync_second D $running_first
attach $sync_second Q $running_free
attach $held D $held_input
attach $held Q $held_level
attach $held_next A1 $held_level
attach $held_next A2 $seen_level
attach $held_next B1_N $running_free
attach $held_next X $held_input
attach $running_gate A_N $held_level
attach $running_gate B $running_free
attach $running_gate X $registers_running
attach $seen D $registers_running
attach $seen Q $seen_level

lassign $free_spot free_x free_y
foreach inst [list $sync_first $sync_second $held $held_next $running_gate] {
  place_near $inst $free_x $free_y
}
place_near $seen {*}$sequencer_spot
feed $sync_first D

# ID READ VALUE
# ID reads 0x54524B02. Where the read data flops load a register value at index 0 (idle, a read
# address held, no write starting, address bits 13 to 2 all 0), bit 0 is forced to 0 and bit 1 to 1.
# The gates are OR types, whose output stage drives the wires between the register groups.
proc register_q {name} { pin_net [register u_registers/$name] Q }
set address_low [new_cell or4_1 u_registers/${eco_prefix}id_address_low]
set address_mid [new_cell or4_1 u_registers/${eco_prefix}id_address_mid]
set address_high [new_cell or4_1 u_registers/${eco_prefix}id_address_high]
set busy [new_cell or4b_1 u_registers/${eco_prefix}id_busy]
set both_full [new_cell and2_1 u_registers/${eco_prefix}id_both_full]
set not_index [new_cell or3_1 u_registers/${eco_prefix}id_not_index]
set not_start [new_cell or2_1 u_registers/${eco_prefix}id_not_start]
set bit_low [new_cell o21a_1 u_registers/${eco_prefix}id_bit0]
set bit_high [new_cell o21bai_1 u_registers/${eco_prefix}id_bit1]

foreach {gate pins bits} [list \
  $address_low {A B C D} {read_address[2]$_DFFE_PP0P_ read_address[3]$_DFFE_PP0P_ read_address[4]$_DFFE_PP0P_ read_address[5]$_DFFE_PP0P_} \
  $address_mid {A B C D} {read_address[6]$_DFFE_PP0P_ read_address[7]$_DFFE_PP0P_ read_address[8]$_DFFE_PP0P_ read_address[9]$_DFFE_PP0P_} \
  $address_high {A B C D} {read_address[10]$_DFFE_PP0P_ read_address[11]$_DFFE_PP0P_ read_address[12]$_DFFE_PP0P_ read_address[13]$_DFFE_PP0P_} \
  $busy {A B C D_N} {state[0]$_DFFE_PP0P_ state[1]$_DFFE_PP0P_ state[2]$_DFFE_PP0P_ read_address_full$_DFFE_PP0P_} \
  $both_full {A B} {write_address_full$_DFFE_PP0P_ write_data_full$_DFFE_PP0P_}] {
  foreach pin $pins bit $bits { attach $gate $pin [register_q $bit] }
}

set address_low_level [new_net id_address_low]
set address_mid_level [new_net id_address_mid]
set address_high_level [new_net id_address_high]
set busy_level [new_net id_busy]
set both_full_level [new_net id_both_full]
set not_index_level [new_net id_not_index]
set not_start_level [new_net id_not_start]
attach $address_low X $address_low_level
attach $address_mid X $address_mid_level
attach $address_high X $address_high_level
attach $busy X $busy_level
attach $both_full X $both_full_level
attach $not_index A $address_low_level
attach $not_index B $address_mid_level
attach $not_index C $address_high_level
attach $not_index X $not_index_level
attach $not_start A $busy_level
attach $not_start B $both_full_level
attach $not_start X $not_start_level

set data_low [register {u_registers/s_axi_rdata[0]$_DFFE_PP0P_}]
set data_high [register {u_registers/s_axi_rdata[1]$_DFFE_PP0P_}]
set data_low_next [pin_net $data_low D]
set data_high_next [pin_net $data_high D]
attach $bit_low A1 $not_index_level
attach $bit_low A2 $not_start_level
attach $bit_low B1 $data_low_next
attach $bit_low X [new_net id_data0]
attach $data_low D [pin_net $bit_low X]
attach $bit_high A1 $not_index_level
attach $bit_high A2 $not_start_level
attach $bit_high B1_N $data_high_next
attach $bit_high Y [new_net id_data1]
attach $data_high D [pin_net $bit_high Y]

# Each gate sits at the middle of the cells that drive it, so that the small register outputs get
# short new branches, and the two output gates sit at the read data flops.
proc place_among_drivers {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [center [[driver [$iterm getNet]] getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  place_near $inst [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}
foreach inst [list $address_low $address_mid $address_high $busy $both_full $not_index $not_start] {
  place_among_drivers $inst
}
lassign [center $data_low] data_x data_y
foreach inst [list $bit_low $bit_high] {
  place_near $inst $data_x $data_y
}

# CLOCK PINS
# Each new flop's clock pin joins the nearest leaf of its own tree.
foreach {inst root} [list $sync_first $free_root $sync_second $free_root $held $free_root $seen $gated_root] {
  set leaf [nearest_leaf $root $inst]
  attach $inst CLK $leaf
  puts "eco: [$inst getName] clocked by [$leaf getName]"
}

# CHAINS
# The chains are walked from each scan_in port, and the release 1.0 report gives their clocks.
proc chain_successor {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} { return $inst }
    if {[is_buffer $inst] && [output_of $inst] ne "NULL"} {
      set found [chain_successor [output_of $inst]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

set old_report [open [file dirname [file dirname $stage_input]]/reports/scan_chains.rpt]
set chain_clocks [regexp -all -inline -line {^chain \d+\s+(\S+)} [read $old_report]]
close $old_report
proc chain_flops {index} {
  global block
  set flops {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {[set flop [chain_successor $net]] ne ""} {
    lappend flops $flop
    if {[llength $flops] > 100000} { error "chain $index does not end" }
    set net [pin_net $flop Q]
  }
  return $flops
}

# SCAN
# Each new flop joins the shortest chain of core_clk, ahead of that chain's flop nearest to it, so that
# the chains of the clock stay within one flop of each other.
foreach inst [list $seen $sync_first $sync_second $held] {
  set lengths [dict create]
  set index 0
  foreach {line clock} $chain_clocks {
    if {$clock eq "core_clk"} { dict lappend lengths [llength [chain_flops $index]] $index }
    incr index
  }
  set candidates {}
  foreach index [dict get $lengths [tcl::mathfunc::min {*}[dict keys $lengths]]] {
    set candidates [concat $candidates [chain_flops $index]]
  }
  join_chain $inst $candidates
}

# CHAIN REPORT
set report [open $report_dir/scan_chains.rpt w]
set index 0
foreach {line clock} $chain_clocks {
  set flops [chain_flops $index]
  puts $report [format "chain %d  %-8s %5d flops  first %s  last %s" $index $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr index
}
close $report
puts [exec cat $report_dir/scan_chains.rpt]

# SUPPLIES AND CHECKS
# The gaps stay empty until the repair stage has placed its buffers.
global_connect
check_placement -verbose
puts "eco: [llength $added_cells] cells added, [llength $removed_cells] removed, [llength $touched_nets] nets touched"
set listing [open $report_dir/eco1_cells.txt w]
foreach inst $added_cells { puts $listing "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]" }
foreach name $removed_cells { puts $listing "removed $name" }
close $listing
set listing [open $report_dir/eco1_nets.txt w]
foreach net $touched_nets { puts $listing [$net getName] }
close $listing
write_db $stage_output.edit.odb

# ROUTING OF THE TOUCHED NETS
# Their old wires go, and the incremental global route and the detailed route lay them again.
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
write_db $stage_output.global.odb
set_routing_layers -signal $signal_bottom-$signal_top -clock $signal_bottom-$signal_top
detailed_route -output_drc $report_dir/[file tail $stage_output]_drc.rpt -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top

check_antennas -report_file $report_dir/[file tail $stage_output]_antennas.rpt

check_supplies $block $power_net $ground_net
estimate_parasitics -placement
check_endpoints $mode
source flow/lib/save.tcl
