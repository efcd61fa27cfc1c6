source flow/lib/read.tcl
source flow/lib/checks.tcl

# SCAN FLOPS BY DOMAIN
# A chain never leaves its clock domain, so no lockup latch is needed in shift mode.
set scan_families [dict values $scan_flop_map]
set domains {}
foreach inst [$block getInsts] {
  if {[regsub {_[0-9]+$} [[$inst getMaster] getName] {}] ni $scan_families} continue
  set clocks [lsort -unique [lmap clock [get_property [sta::find_pin "[$inst getName]/CLK"] clocks] { get_name $clock }]]
  if {[llength $clocks] != 1} { error "[$inst getName] is clocked by '$clocks', not by one clock" }
  dict lappend domains [lindex $clocks 0] $inst
}
dict for {clock flops} $domains { puts "scan flops on $clock: [llength $flops]" }

# CHAINS PER DOMAIN
if {[lsort [dict keys $domains]] ne [lsort [dict keys $scan_chains]]} {
  error "scan flops are clocked by [dict keys $domains], chains are planned for [dict keys $scan_chains]"
}

# ORDER BY LOCATION
# A domain is cut into vertical stripes of equal flop count, one a chain, and each stripe is walked in
# bands of rows, west to east and back.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chains {}
dict for {clock count} $scan_chains {
  set flops [dict get $domains $clock]
  set flops [lsort -command {apply {{a b} { expr {[lindex [center $a] 0] - [lindex [center $b] 0]} }}} $flops]
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set size [expr {[llength $flops] / $count + ($index < [llength $flops] % $count)}]
    set stripe [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
    set keyed [lmap inst $stripe {
      lassign [center $inst] x y
      set row [expr {$y / $band}]
      list $row [expr {$row % 2 ? -$x : $x}] $inst
    }]
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
    lappend chains [list $clock $ordered]
  }
}

# CHAIN ENDS
# No chain starts or ends on the first stage of a synchronizer: that flop is swapped with the nearest one
# inside the chain that is not.
proc first_stage {inst patterns} {
  foreach pattern $patterns { if {[string match $pattern [$inst getName]]} { return 1 } }
  return 0
}
set chains [lmap chain $chains {
  lassign $chain clock flops
  foreach end {0 end} step {1 -1} {
    set position [expr {$end eq "end" ? [llength $flops] - 1 : 0}]
    if {![first_stage [lindex $flops $position] $sync_first_stage_patterns]} continue
    for {set other [expr {$position + $step}]} {$other >= 0 && $other < [llength $flops]} {incr other $step} {
      if {![first_stage [lindex $flops $other] $sync_first_stage_patterns]} break
    }
    set held [lindex $flops $position]
    lset flops $position [lindex $flops $other]
    lset flops $other $held
  }
  list $clock $flops
}]

# STITCHING
proc output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}
set report [open $report_dir/scan_chains.rpt w]
set index 0
foreach chain $chains {
  lassign $chain clock flops
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $flops {
    [$inst findITerm SCD] connect $net
    set net [output_net $block $inst]
  }

  # The port was tied low until now: it leaves the tie and its buffer, which then drive nothing.
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  while {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : ""} }]
    set inputs [lsearch -all -inline -not -exact $inputs {}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
    if {$tied ne "NULL" && [llength [$tied getITerms]] + [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
      set tied NULL
    }
  }

  puts $report [format "chain %d  %-8s %5d flops  first %s  last %s" $index $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr index
}
close $report
puts [exec cat $report_dir/scan_chains.rpt]

check_endpoints func
source flow/lib/save.tcl
write_verilog $stage_output.v
