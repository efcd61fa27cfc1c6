# CLOCK MUXES
proc clock_muxes {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match u_clock_reset/u_*_clock_mux/* [$inst getName]] && [string match *mux2* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 3} { error "expected three clock muxes, found [llength $found]" }
  return $found
}
set muxes [clock_muxes [ord::get_db_block]]

proc location_of {inst} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

# DOMAIN OF A REGISTER
# The mux whose output reaches the register's clock pin, through tree buffers and the root gate.
proc mux_behind {net} {
  global mux_of_net muxes
  set name [$net getName]
  if {[info exists mux_of_net($name)]} { return $mux_of_net($name) }
  set found ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {$inst in $muxes} { set found $inst; break }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK} && [$input getNet] ne "NULL"} {
        set found [mux_behind [$input getNet]]
      }
    }
  }
  set mux_of_net($name) $found
  return $found
}

# Mean shift-mode arrival at the registers behind each mux, at the slow corner, on estimated wires
# or on the parasitics that are loaded.
proc domain_means {wires} {
  global block muxes slow_corner
  if {$wires eq "estimated"} { estimate_parasitics -placement }
  set sums {}
  foreach pin [all_registers -clock [get_clocks scan_clk] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match *clkp* [get_property $cell ref_name]]} continue
    set iterm [[$block findInst [get_full_name $cell]] findITerm [get_property $pin lib_pin_name]]
    set mux [mux_behind [$iterm getNet]]
    if {$mux eq ""} { error "[get_full_name $pin] is behind no clock mux" }
    with_output_to_variable text { report_arrival -scene $slow_corner -digits 5 $pin }
    if {![regexp {\(scan_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no scan_clk arrival at [get_full_name $pin]" }
    dict lappend sums [$mux getName] [expr {($early + $late) / 2.0}]
  }
  dict map {mux times} $sums { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }
}

# BALANCE
# Delay cells ahead of the scan input of the early muxes, until every domain's mean is within the
# tolerance of the latest.
proc balance_scan_clock {wires} {
  global block muxes scan_balance_tolerance balance_pad_cells
  set pad_count 0
  for {set round 0} {$round < 12} {incr round} {
    set means [domain_means $wires]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    puts "scan clock round $round: [join [lmap {mux mean} $means { format "%s %.3f" [lindex [split $mux /] 1] $mean }] ", "]"
    set padded 0
    dict for {mux mean} $means {
      set short [expr {$latest - $mean}]
      if {$short < $scan_balance_tolerance} continue
      set cell [expr {$short > 1.2 ? $balance_pad_cells(long) : $short > 0.85 ? $balance_pad_cells(medium) : $balance_pad_cells(short)}]
      insert_buffer -buffer_cell $cell -load_pins [list $mux/A1] -location [location_of [$block findInst $mux]] \
        -buffer_name scan_clock_pad -net_name scan_clock_pad
      incr pad_count
      set padded 1
    }
    if {!$padded} break
  }
  puts "scan clock feed: $pad_count delay cells"
}

# FEED HOLD
# The scan clock is no clock in functional mode, so the functional repairs would buffer its feed
# again as a data net. Its nets and cells are marked untouchable between the shift-mode steps.
proc hold_scan_feed {held} {
  global muxes
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm scan_clk] getNet]]
  set count 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    $net setDoNotTouch $held
    incr count
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] in $muxes} continue
      set inst [$iterm getInst]
      $inst setDoNotTouch $held
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  puts "scan clock feed: $count nets [expr {$held ? "held" : "freed"}]"
}

# SYNCHRONOUS PAIR
# core_clk and cfg_clk are timed as related clocks, so their trees end at the same mean arrival.
# Delay cells ahead of the functional input of the earlier clock's mux bring it to the later one.
proc mean_arrival {clock wires} {
  global slow_corner
  if {$wires eq "estimated"} { estimate_parasitics -placement }
  set times {}
  foreach pin [all_registers -clock [get_clocks $clock] -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match *clkp* [get_property $cell ref_name]]} continue
    with_output_to_variable text { report_arrival -scene $slow_corner -digits 5 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { error "no arrival of $clock at [get_full_name $pin]" }
    lappend times [expr {($early + $late) / 2.0}]
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc balance_synchronous_pair {wires} {
  global clock_balance_tolerance balance_pad_cells
  set pad_count 0
  for {set round 0} {$round < 12} {incr round} {
    set core_mean [mean_arrival core_clk $wires]
    set cfg_mean [mean_arrival cfg_clk $wires]
    puts [format "clock balance round %d: core_clk %.3f, cfg_clk %.3f" $round $core_mean $cfg_mean]
    set short [expr {abs($core_mean - $cfg_mean)}]
    if {$short < $clock_balance_tolerance} break
    set mux [expr {$core_mean < $cfg_mean ? "u_clock_reset/u_core_clock_mux/u_cell" : "u_clock_reset/u_cfg_clock_mux/u_cell"}]
    set cell [expr {$short > 1.2 ? $balance_pad_cells(long) : $short > 0.85 ? $balance_pad_cells(medium) : $balance_pad_cells(short)}]
    insert_buffer -buffer_cell $cell -load_pins [list $mux/A0] -location [location_of [[ord::get_db_block] findInst $mux]] \
      -buffer_name clock_balance_pad -net_name clock_balance_pad
    incr pad_count
  }
  puts "clock balance: $pad_count delay cells"
}
