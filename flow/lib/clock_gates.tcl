# CLOCK GATES OF THE TREE
# The tree builder puts each clock gate under a leaf cell and, since the gate adds a stage, delays
# every other branch to match. The gates are timed at zero delay while the tree is built, and then
# each one climbs to the net above the cell that drives it, so that it stands in place of a leaf
# cell and the branches keep their depth.
proc clock_gate_cells {} {
  global root_clock_gate
  set found {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ *sdlclkp*"] {
    if {[get_full_name $cell] ne $root_clock_gate} { lappend found $cell }
  }
  return $found
}

proc time_clock_gates_at_zero {corners} {
  foreach cell [clock_gate_cells] {
    set name [get_full_name $cell]
    foreach corner $corners {
      set_assigned_delay -cell -corner $corner -from [get_pins $name/CLK] -to [get_pins $name/GCLK] 0.0
    }
  }
}

proc tree_cell_driving {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {__(clkbuf|buf|clkinv|inv)_[0-9]+$} [[$inst getMaster] getName]]} { return $inst }
    return ""
  }
  return ""
}

# A gate climbs one stage above a buffer, or two above a pair of inverters, to keep its polarity.
proc lift_clock_gates {block} {
  set lifted 0
  set stages 0
  set removed 0
  foreach cell [clock_gate_cells] {
    set gate [$block findInst [get_full_name $cell]]
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set target ""
    set inversions 0
    set climb $net
    for {set level 1} {$level <= 2} {incr level} {
      set driver [tree_cell_driving $climb]
      if {$driver eq ""} break
      if {[string match *inv* [[$driver getMaster] getName]]} { incr inversions }
      set climb [[$driver findITerm A] getNet]
      if {$inversions % 2 == 0} {
        set target $climb
        break
      }
    }
    if {$target eq ""} {
      puts "clock gate [$gate getName] stays under [$net getName]"
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $target
    incr lifted
    incr stages $level

    # Tree cells left without a load go, from the old net upward.
    set check $net
    while {1} {
      set loads 0
      foreach iterm [$check getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads > 0} break
      set driver [tree_cell_driving $check]
      if {$driver eq ""} break
      set above [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $check
      incr removed
      set check $above
    }
  }
  puts "clock gates: $lifted lifted by $stages stages, $removed tree cells removed"
}

# SINKS BEHIND A GATE
# Register and memory clock pins in the fanout of a gate's output, through the tree cells below it.
proc clock_gate_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {__(clkbuf|buf|clkinv|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
        set below [[$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
        if {$below ne "NULL"} { lappend nets $below }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc mid_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 5 [get_pins $pin] }
  if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} { error "no rising clock arrival at $pin" }
  expr {($early + $late) / 2.0}
}

# Mean arrival of the registers of a clock that no gate but the root gate drives.
proc free_register_mean {clock corner gated} {
  set times {}
  foreach pin [all_registers -clock [get_clocks $clock] -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match *clkp* [get_property $cell ref_name]]} continue
    if {[dict exists $gated [get_full_name $pin]]} continue
    with_output_to_variable text { report_arrival -scene $corner -digits 5 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { lappend times [expr {($early + $late) / 2.0}] }
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# CLIMB
# After the tree, each gate whose sinks end later than the free registers of its clock by more than
# the tolerance climbs one more polarity step of its tree (a buffer or a pair of inverters, 0.3 to
# 0.7 ns), unless its sinks would then end more than the overshoot before the mean.
proc climb_clock_gates {block corner tolerance overshoot rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set gated {}
    set gate_sinks {}
    foreach cell [clock_gate_cells] {
      set gate [$block findInst [get_full_name $cell]]
      set sinks [clock_gate_sinks $gate]
      dict set gate_sinks [$gate getName] $sinks
      foreach sink $sinks { dict set gated $sink 1 }
    }
    set means {}
    set climbed 0
    set worst 0.0
    foreach {name sinks} $gate_sinks {
      set gate [$block findInst $name]
      set clock [lindex [get_property [get_pins $name/CLK] clocks] 0]
      if {$clock eq ""} continue
      set clock_name [get_name $clock]
      if {![dict exists $means $clock_name]} { dict set means $clock_name [free_register_mean $clock_name $corner $gated] }
      set times [lmap sink $sinks { mid_arrival $sink $corner }]
      set late [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [dict get $means $clock_name]}]
      set worst [expr {max($worst, $late)}]
      if {$late <= $tolerance} continue
      set clock_pin [$gate findITerm CLK]
      set net [$clock_pin getNet]
      set target [polarity_step_above $net]
      if {$target eq ""} continue
      set above [net_clock_arrival $target $corner]
      if {$above eq "" || $late - ([mid_arrival $name/CLK $corner] - $above) < -$overshoot} continue
      $clock_pin disconnect
      $clock_pin connect $target
      remove_unloaded_tree_cells $net
      incr climbed
    }
    puts [format "clock gate climb round %d: %d gates climbed, latest gated sinks %.3f ns after the mean" $round $climbed $worst]
    if {!$climbed} break
  }
}

# BALANCE
# On the routed layout, each gate whose sinks end more than the tolerance away from the mean of its
# clock's free registers moves to the net of its clock's tree whose arrival brings them nearest the mean: a net of the same
# polarity, driven by a tree cell within reach of the gate. The step between levels of the tree is
# 0.2 to 0.7 ns, so a gate can also move sideways to a branch that ends earlier or later.
proc tree_nets_of {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {![regexp {__(clkbuf|buf|clkinv|inv)_[0-9]+$} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]]
    set input [$inst findITerm A]
    if {[$output getNet] eq "NULL" || [$input getNet] eq "NULL"} continue
    if {[[$output getNet] getSigType] ne "CLOCK" && ![string match clkbuf_* [$inst getName]]} continue
    lappend found [$output getNet]
  }
  return $found
}

# Inversions from a net up to the first driver that is no tree cell, and that driver's name.
proc net_polarity {net} {
  set inversions 0
  set climb $net
  for {set level 0} {$level < 40} {incr level} {
    set driver [tree_cell_driving $climb]
    if {$driver eq ""} break
    if {[string match *inv* [[$driver getMaster] getName]]} { incr inversions }
    set climb [[$driver findITerm A] getNet]
    if {$climb eq "NULL"} { return [list [expr {$inversions % 2}] ""] }
  }
  foreach iterm [$climb getITerms] {
    if {[$iterm isOutputSignal]} { return [list [expr {$inversions % 2}] [[$iterm getInst] getName]] }
  }
  return [list [expr {$inversions % 2}] [$climb getName]]
}

proc location_um {inst} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

proc gates_on_net {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} { incr count }
  }
  return $count
}

proc balance_clock_gates {block corner tolerance reach fanout rounds wires} {
  for {set round 0} {$round < $rounds} {incr round} {
    if {$wires eq "estimated"} { estimate_parasitics -placement }
    set gated {}
    set gate_sinks {}
    foreach cell [clock_gate_cells] {
      set gate [$block findInst [get_full_name $cell]]
      set sinks [clock_gate_sinks $gate]
      dict set gate_sinks [$gate getName] $sinks
      foreach sink $sinks { dict set gated $sink 1 }
    }

    # Candidate nets with their polarity, root, place and arrival.
    set candidates {}
    foreach net [tree_nets_of $block] {
      set arrival [net_clock_arrival $net $corner]
      if {$arrival eq ""} continue
      set driver [tree_cell_driving $net]
      lappend candidates [list $net {*}[net_polarity $net] {*}[location_um $driver] $arrival]
    }

    set means {}
    set moved 0
    set worst 0.0
    set left {}
    foreach {name sinks} $gate_sinks {
      set gate [$block findInst $name]
      set clock [lindex [get_property [get_pins $name/CLK] clocks] 0]
      if {$clock eq ""} continue
      set clock_name [get_name $clock]
      if {![dict exists $means $clock_name]} { dict set means $clock_name [free_register_mean $clock_name $corner $gated] }
      set times [lmap sink $sinks { mid_arrival $sink $corner }]
      set late [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [dict get $means $clock_name]}]
      set worst [expr {max($worst, abs($late))}]
      if {abs($late) <= $tolerance} continue

      set clock_pin [$gate findITerm CLK]
      set net [$clock_pin getNet]
      lassign [net_polarity $net] polarity root
      set here [mid_arrival $name/CLK $corner]
      set wanted [expr {$here - $late}]
      lassign [location_um $gate] x y
      set best ""
      set best_error [expr {abs($late)}]
      foreach candidate $candidates {
        lassign $candidate other other_polarity other_root other_x other_y arrival
        if {$other eq $net || $other_polarity != $polarity || $other_root ne $root} continue
        if {[gates_on_net $other] >= $fanout} continue
        if {abs($other_x - $x) + abs($other_y - $y) > $reach} continue
        set error [expr {abs($arrival - $wanted)}]
        if {$error < $best_error - 0.05} {
          set best $other
          set best_error $error
        }
      }
      if {$best eq ""} continue
      $clock_pin disconnect
      $clock_pin connect $best
      lappend left [$net getName]
      incr moved
    }

    # Tree cells left without a load go once every gate has moved, since the candidates name nets.
    foreach name [lsort -unique $left] {
      set net [$block findNet $name]
      if {$net ne "NULL"} { remove_unloaded_tree_cells $net }
    }
    puts [format "clock gate balance round %d on %s wires: %d gates moved, gated sinks up to %.3f ns from the mean" $round $wires $moved $worst]
    if {!$moved || $wires ne "estimated"} break
  }
}

proc polarity_step_above {net} {
  set inversions 0
  set climb $net
  for {set level 1} {$level <= 3} {incr level} {
    set driver [tree_cell_driving $climb]
    if {$driver eq ""} { return "" }
    if {[string match *inv* [[$driver getMaster] getName]]} { incr inversions }
    set climb [[$driver findITerm A] getNet]
    if {$inversions % 2 == 0} { return $climb }
  }
  return ""
}

# Arrival at the input pins of the tree cells on a net, which all see the same wire closely enough.
proc net_clock_arrival {net corner} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[catch {mid_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $corner} arrival]} { return "" }
      return $arrival
    }
  }
  return ""
}

proc remove_unloaded_tree_cells {net} {
  set check $net
  while {1} {
    set loads 0
    foreach iterm [$check getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > 0} return
    set driver [tree_cell_driving $check]
    if {$driver eq ""} return
    set above [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $check
    set check $above
  }
}

# ROOT GATE
# The tree builder hangs the root gate under the first cells of the free clock's tree, and pads the
# free registers to match the gated tree below it. The root gate climbs to the top of that tree, as
# far as tree cells of an even count of inversions lead, so every gated register gains their delay.
proc lift_root_gate {block name} {
  set gate [$block findInst $name]
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set target ""
  set inversions 0
  set climb $net
  while {1} {
    set driver [tree_cell_driving $climb]
    if {$driver eq ""} break
    if {[string match *inv* [[$driver getMaster] getName]]} { incr inversions }
    set climb [[$driver findITerm A] getNet]
    if {$inversions % 2 == 0} { set target $climb }
  }
  if {$target eq ""} {
    puts "root gate stays under [$net getName]"
    return
  }
  $clock_pin disconnect
  $clock_pin connect $target
  remove_unloaded_tree_cells $net
  puts "root gate moved up to [$target getName]"
}

# SHARED DRIVERS
# Gates that climb land on nets that already drive a level of the tree, and a few dozen of them
# overload its cell (41 loads and a 0.87 ns slew on a clkinv_8 in route-33). Where a tree net drives
# more gates than the limit, the gates beyond the first group move, a group at a time by place, to
# copies of the net's driver, so the copies stand at the same level.
proc share_gate_drivers {block limit} {
  set copies 0
  set nets {}
  foreach cell [clock_gate_cells] {
    set net [[[$block findInst [get_full_name $cell]] findITerm CLK] getNet]
    if {[tree_cell_driving $net] ne ""} { dict lappend nets [$net getName] [get_full_name $cell] }
  }
  dict for {name gates} $nets {
    if {[llength $gates] <= $limit} continue
    set net [$block findNet $name]
    set driver [tree_cell_driving $net]
    set master [$driver getMaster]
    set output [expr {[string match *inv* [$master getName]] ? "Y" : "X"}]


    set input_net [[$driver findITerm A] getNet]
    # Gates are grouped by place: in bands 250 um high, from west to east.
    set placed {}
    foreach gate $gates {
      lassign [location_um [$block findInst $gate]] x y
      lappend placed [list $gate $x $y [expr {floor($y / 250.0) * 100000.0 + $x}]]
    }
    set placed [lsort -real -index 3 $placed]
    for {set first $limit} {$first < [llength $placed]} {incr first $limit} {
      set group [lrange $placed $first [expr {$first + $limit - 1}]]

      # A copy stands beside the driver that it copies, so that the net above keeps its length (copies
      # at their gates pulled that net's slew to 0.71 ns in route-38), and takes size 8 of its kind, or
      # 4 where its gates lie within 150 um. Nine full-size copies on one level-2 net of smp_clk held
      # it at a 0.66 ns slew in route-41, while a size-4 copy took 0.5 ns over gates 1 mm apart in
      # route-37.
      lassign [location_um $driver] driver_x driver_y
      set xs [concat $driver_x [lmap entry $group { lindex $entry 1 }]]
      set ys [concat $driver_y [lmap entry $group { lindex $entry 2 }]]
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set size [expr {$span < 150 ? 4 : 8}]
      regsub {_[0-9]+$} [$master getName] "_$size" sized_name
      set copy_master [[ord::get_db] findMaster $sized_name]
      if {$copy_master eq "NULL"} { set copy_master $master }
      set copy_name [unique_name $block clock_gate_driver]
      set copy [odb::dbInst_create $block $copy_master $copy_name]
      set copy_net [odb::dbNet_create $block ${copy_name}_clock]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $input_net
      [$copy findITerm $output] connect $copy_net
      foreach entry $group {
        set pin [[$block findInst [lindex $entry 0]] findITerm CLK]
        $pin disconnect
        $pin connect $copy_net
      }
      set micron [$block getDbUnitsPerMicron]
      $copy setLocation [expr {int($driver_x * $micron)}] [expr {int($driver_y * $micron)}]
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  global_connect
  puts "clock gate drivers: $copies copies for gates beyond $limit on a net"
}

# A netlist may not give a cell and a net one name, so the copy's net takes a name of its own.
proc unique_name {block base} {
  set count 0
  while {[$block findInst ${base}_$count] ne "NULL" || [$block findNet ${base}_${count}_clock] ne "NULL"} { incr count }
  return ${base}_$count
}

# EARLY GATES
# On the routed layout a gate whose sinks still end more than the tolerance before the mean gets a
# delay cell ahead of its clock pin, the one whose delay at the slow corner comes nearest the gap.
proc pad_early_clock_gates {block corner tolerance pad_cells} {
  set gated {}
  set gate_sinks {}
  foreach cell [clock_gate_cells] {
    set gate [$block findInst [get_full_name $cell]]
    set sinks [clock_gate_sinks $gate]
    dict set gate_sinks [$gate getName] $sinks
    foreach sink $sinks { dict set gated $sink 1 }
  }
  set means {}
  set padded 0
  foreach {name sinks} $gate_sinks {
    set clock [lindex [get_property [get_pins $name/CLK] clocks] 0]
    if {$clock eq ""} continue
    set clock_name [get_name $clock]
    if {![dict exists $means $clock_name]} { dict set means $clock_name [free_register_mean $clock_name $corner $gated] }
    set times [lmap sink $sinks { mid_arrival $sink $corner }]
    set early [expr {[dict get $means $clock_name] - [tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$early <= $tolerance} continue
    set best ""
    set best_error $early
    foreach {cell delay} $pad_cells {
      if {abs($early - $delay) < $best_error} {
        set best $cell
        set best_error [expr {abs($early - $delay)}]
      }
    }
    if {$best eq ""} continue
    insert_buffer -buffer_cell $best -load_pins [list $name/CLK] -location [location_um [$block findInst $name]] \
      -buffer_name clock_gate_pad -net_name clock_gate_pad
    incr padded
  }
  puts "clock gate pads: $padded"
}

# EARLY LEAVES
# A tree cell whose own register sinks end more than the tolerance before the mean of its clock's
# free registers gets a delay cell ahead of it, like an early gate. Only cells that drive registers
# alone count, and only while the clock's latest register stays ahead of the insertion limit.
proc pad_early_leaves {block corner tolerance pad_cells limit} {
  set padded 0
  foreach clock_name {core_clk cfg_clk smp_clk} {
    set gated {}
    foreach cell [clock_gate_cells] {
      foreach sink [clock_gate_sinks [$block findInst [get_full_name $cell]]] { dict set gated $sink 1 }
    }
    set mean [free_register_mean $clock_name $corner $gated]
    set leaves {}
    foreach pin [all_registers -clock [get_clocks $clock_name] -rise_clock $clock_name -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro] || [string match *clkp* [get_property $cell ref_name]]} continue
      set name [get_full_name $pin]
      if {[dict exists $gated $name]} continue
      set net [[[$block findInst [get_full_name $cell]] findITerm [get_property $pin lib_pin_name]] getNet]
      set driver [tree_cell_driving $net]
      if {$driver eq ""} continue
      dict lappend leaves [$driver getName] [mid_arrival $name $corner]
    }
    dict for {leaf times} $leaves {
      set early [expr {$mean - [tcl::mathop::+ {*}$times] / [llength $times]}]
      if {$early <= $tolerance} continue
      set latest [tcl::mathfunc::max {*}$times]
      set best ""
      set best_error $early
      foreach {cell delay} $pad_cells {
        if {abs($early - $delay) < $best_error && $latest + $delay < $limit} {
          set best $cell
          set best_error [expr {abs($early - $delay)}]
        }
      }
      if {$best eq ""} continue
      insert_buffer -buffer_cell $best -load_pins [list $leaf/A] -location [location_um [$block findInst $leaf]] \
        -buffer_name clock_leaf_pad -net_name clock_leaf_pad
      incr padded
    }
  }
  puts "clock leaf pads: $padded"
}

# LATE BRANCHES
# After the gates have climbed, some branches of a tree end later than the rest: a branch whose
# upper cell took several lifted gates, or a leaf cluster that the tree builder split under a second
# level of leaf cells. While the latest register of a clock ends more than the target after the
# clock's mean, the step tries the edits on that register's way from the root, one at a time, each
# timed again on estimated wires: a buffer with few loads is taken out, so that its loads hang on
# the net above it, or a gate on the way climbs one polarity step. An edit stays only if that
# register then ends earlier, no register of the clock ends more than 2 ps after the latest did, no
# register clock pin gets a slower edge than the limit, and the clock's skew stays within the tree's
# own limit or what it was. The trial's edit is undone otherwise.
proc clock_register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match *clkp* [get_property $cell ref_name]]} continue
    lappend pins $pin
  }
  return $pins
}

proc clock_spread {pins corner} {
  set sum 0.0
  set latest ""
  set latest_time -1.0
  set earliest_time 1e9
  set slowest 0.0
  foreach pin $pins {
    set time [mid_arrival [get_full_name $pin] $corner]
    set sum [expr {$sum + $time}]
    if {$time > $latest_time} { set latest_time $time; set latest [get_full_name $pin] }
    set earliest_time [expr {min($earliest_time, $time)}]
    set slowest [expr {max($slowest, [get_property $pin slew_max])}]
  }
  list [expr {$sum / [llength $pins]}] $latest_time $latest $slowest [expr {$latest_time - $earliest_time}]
}

# The tree cells and gates on the way from a register clock pin up to the root gate or a mux.
proc clock_way {block pin_name} {
  global root_clock_gate
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name mterm
  set net [[[$block findInst $inst_name] findITerm $mterm] getNet]
  set way {}
  for {set level 0} {$level < 40} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || [$driver getName] eq $root_clock_gate} break
    set master [[$driver getMaster] getName]
    if {[string match *sdlclkp* $master]} {
      lappend way $driver
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {__(clkbuf|buf|clkinv|inv)_[0-9]+$} $master]} {
      lappend way $driver
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return $way
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
  return $loads
}

# A buffer with at most three loads leaves them on the net above it, if that net then drives at most
# the fanout limit.
proc bypass_edit {cell fanout} {
  if {![regexp {__(clkbuf|buf)_[0-9]+$} [[$cell getMaster] getName]]} { return "" }
  set above [[$cell findITerm A] getNet]
  set below [[$cell findITerm X] getNet]
  if {$above eq "NULL" || $below eq "NULL"} { return "" }
  set loads [input_loads $below]
  if {[llength $loads] > 3} { return "" }
  if {[llength [input_loads $above]] - 1 + [llength $loads] > $fanout} { return "" }
  list bypass [$cell getName]
}

proc climb_edit {cell fanout} {
  global root_clock_gate
  if {![string match *sdlclkp* [[$cell getMaster] getName]] || [$cell getName] eq $root_clock_gate} { return "" }
  set target [polarity_step_above [[$cell findITerm CLK] getNet]]
  if {$target eq "" || [llength [input_loads $target]] + 1 > $fanout} { return "" }
  list climb [$cell getName] [$target getName]
}

proc apply_edit {block edit} {
  lassign $edit kind name target
  set cell [$block findInst $name]
  if {$kind eq "resize"} {
    $cell swapMaster [[ord::get_db] findMaster $target]
  } elseif {$kind eq "lift"} {
    set pin [$cell findITerm A]
    set net [$pin getNet]
    $pin disconnect
    $pin connect [$block findNet $target]
    remove_unloaded_tree_cells $net
  } elseif {$kind eq "bypass"} {
    set above [[$cell findITerm A] getNet]
    set below [[$cell findITerm X] getNet]
    foreach iterm [input_loads $below] {
      $iterm disconnect
      $iterm connect $above
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $below
  } else {
    # climb and move: the gate's clock pin goes to the named net.
    set pin [$cell findITerm CLK]
    set net [$pin getNet]
    $pin disconnect
    $pin connect [$block findNet $target]
    remove_unloaded_tree_cells $net
  }
}

proc flatten_late_branches {block clocks corner target fanout slew_limit skew_limit edits} {
  set done 0
  foreach clock $clocks {
    set pins [clock_register_pins $clock]
    estimate_parasitics -placement
    lassign [clock_spread $pins $corner] mean latest latest_pin slowest skew
    set slew_cap [expr {max($slew_limit, $slowest)}]
    set skew_cap [expr {max($skew_limit, $skew)}]
    puts [format "late branches %s: mean %.3f, latest %.3f ns (%s), slowest edge %.3f ns" $clock $mean $latest $latest_pin $slowest]
    set refused {}
    while {$done < $edits && $latest - $mean > $target} {
      set kept 0
      foreach cell [clock_way $block $latest_pin] {
        if {[dict exists $refused [$cell getName]]} continue
        set edit [bypass_edit $cell $fanout]
        if {$edit eq ""} { set edit [climb_edit $cell $fanout] }
        if {$edit eq ""} continue
        edit_trial_begin
        apply_edit $block $edit
        estimate_parasitics -placement
        lassign [clock_spread $pins $corner] new_mean new_latest new_pin new_slowest new_skew
        set pin_now [mid_arrival $latest_pin $corner]
        if {$pin_now < $latest - 0.005 && $new_latest <= $latest + 0.002 && $new_slowest <= $slew_cap && $new_skew <= $skew_cap} {
          edit_trial_end 1
          puts [format "late branches %s: %s, latest %.3f -> %.3f ns, mean %.3f ns" $clock $edit $latest $new_latest $new_mean]
          lassign [list $new_mean $new_latest $new_pin] mean latest latest_pin
          incr done
          set kept 1
          break
        }
        edit_trial_end 0
        dict set refused [$cell getName] 1
      }
      if {!$kept} break
    }
    puts [format "late branches %s: latest %.3f ns, %.3f after the mean %.3f ns" $clock $latest [expr {$latest - $mean}] $mean]
  }
  puts "late branches: $done edits"
}

# The edits for one cell on the way, in the order tried: a faster size of the same cell, its removal
# if it is a buffer with few loads, a climb of its input by one polarity step, and for a gate a move
# to a nearby net that starts earlier.
set faster_cell {
  clkbuf_1 clkbuf_4 clkbuf_2 clkbuf_4 clkbuf_4 clkbuf_8 clkbuf_8 clkbuf_16 clkbuf_16 buf_16
  buf_8 buf_16 clkinv_4 clkinv_8 clkinv_8 clkinv_16 inv_8 inv_16
}
proc resize_edit {cell} {
  global faster_cell
  set master [regsub {^sky130_fd_sc_hd__} [[$cell getMaster] getName] {}]
  if {![dict exists $faster_cell $master]} { return "" }
  list resize [$cell getName] sky130_fd_sc_hd__[dict get $faster_cell $master]
}

# A tree cell climbs as a gate does: its input moves one polarity step up the tree.
proc leaf_climb_edit {cell fanout} {
  if {![regexp {__(clkbuf|buf|clkinv|inv)_[0-9]+$} [[$cell getMaster] getName]]} { return "" }
  set target [polarity_step_above [[$cell findITerm A] getNet]]
  if {$target eq "" || [llength [input_loads $target]] + 1 > $fanout} { return "" }
  list lift [$cell getName] [$target getName]
}

# A gate may also move to another net of its tree that starts earlier: a net of the same polarity
# and root, driven by a tree cell within reach of the gate, from 0.05 to 0.4 ns earlier than its own.
# The three nearest are tried.
proc gate_move_edits {cell fanout corner} {
  global root_clock_gate clock_gate_reach
  if {![string match *sdlclkp* [[$cell getMaster] getName]] || [$cell getName] eq $root_clock_gate} { return {} }
  set net [[$cell findITerm CLK] getNet]
  lassign [net_polarity $net] polarity root
  set here [mid_arrival [$cell getName]/CLK $corner]
  lassign [location_um $cell] x y
  set found {}
  foreach other [tree_nets_of [ord::get_db_block]] {
    if {$other eq $net} continue
    set driver [tree_cell_driving $other]
    if {$driver eq ""} continue
    lassign [location_um $driver] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance > $clock_gate_reach || [llength [input_loads $other]] + 1 > $fanout} continue
    lassign [net_polarity $other] other_polarity other_root
    if {$other_polarity != $polarity || $other_root ne $root} continue
    set arrival [net_clock_arrival $other $corner]
    if {$arrival eq "" || $here - $arrival < 0.05 || $here - $arrival > 0.4} continue
    lappend found [list $distance [$other getName]]
  }
  lmap entry [lrange [lsort -real -index 0 $found] 0 2] { list move [$cell getName] [lindex $entry 1] }
}

# Delay cells ahead of the muxes, which balance whole domains, and the scan clock's feed stay.
proc guard_edits {cell fanout corner} {
  if {[string match clock_balance_pad* [$cell getName]] || [string match scan_clock_* [$cell getName]]} { return {} }
  set edits {}
  foreach edit [concat [list [resize_edit $cell] [bypass_edit $cell $fanout] [climb_edit $cell $fanout] [leaf_climb_edit $cell $fanout]] \
      [gate_move_edits $cell $fanout $corner]] {
    if {$edit ne ""} { lappend edits $edit }
  }
  return $edits
}

# The routed form of the step above: each edit is placed, routed and extracted before it is
# judged. The edits are those on the ways to the registers that end more than the
# target after the clock's mean, the latest first. An edit stays if it lowers the sum of the times
# by which the registers end after that mark, no register ends more than 5 ps later than the latest
# did, no register clock pin gets a slower edge than the limit, and the clock's skew stays within
# the tree's own limit or what it was; it is undone otherwise. In route-82, without the bound on
# skew, a climb left core_clk with a skew of 0.581 ns and scan_clk with 0.600 ns. Edits go
# on until no register ends after the mark, the edits or trials run out, or no edit helps.
proc arrivals_of {pins corner} {
  lmap pin $pins { list [get_full_name $pin] [mid_arrival [get_full_name $pin] $corner] [get_property $pin slew_max] }
}

proc lateness {arrivals mark} {
  set sum 0.0
  foreach entry $arrivals { set sum [expr {$sum + max(0.0, [lindex $entry 1] - $mark)}] }
  return $sum
}

proc guard_late_branches {block clocks corner target fanout slew_limit skew_limit edits trials route_args extract_args} {
  set kept_all 0
  set tried_all 0
  foreach clock $clocks {
    set done 0
    set tried 0
    set pins [clock_register_pins $clock]
    set arrivals [arrivals_of $pins $corner]
    set times [lmap entry $arrivals { lindex $entry 1 }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set latest [tcl::mathfunc::max {*}$times]
    set slew_cap [expr {max($slew_limit, [tcl::mathfunc::max {*}[lmap entry $arrivals { lindex $entry 2 }]])}]
    set skew_cap [expr {max($skew_limit, $latest - [tcl::mathfunc::min {*}$times])}]
    set mark [expr {$mean + $target}]
    set cost [lateness $arrivals $mark]
    puts [format "clock guard %s: mean %.3f, latest %.3f ns, %.3f ns after the mark %.3f ns" $clock $mean $latest $cost $mark]
    set refused {}
    while {$done < $edits && $tried < $trials && $cost > 0.0} {
      set kept 0
      set late [lsort -real -decreasing -index 1 $arrivals]
      set candidates {}
      foreach entry [lrange $late 0 19] {
        if {[lindex $entry 1] <= $mark} break
        foreach cell [clock_way $block [lindex $entry 0]] {
          foreach edit [guard_edits $cell $fanout $corner] {
            if {![dict exists $refused $edit] && $edit ni $candidates} { lappend candidates $edit }
          }
        }
      }
      foreach edit $candidates {
        if {$tried >= $trials} break
        incr tried
        edit_trial_begin
        apply_edit $block $edit
        routed_edits_follow $route_args $extract_args
        set new_arrivals [arrivals_of $pins $corner]
        set new_times [lmap entry $new_arrivals { lindex $entry 1 }]
        set new_latest [tcl::mathfunc::max {*}$new_times]
        set new_skew [expr {$new_latest - [tcl::mathfunc::min {*}$new_times]}]
        set new_slowest [tcl::mathfunc::max {*}[lmap entry $new_arrivals { lindex $entry 2 }]]
        set new_cost [lateness $new_arrivals $mark]
        if {$new_cost < $cost - 0.001 && $new_latest <= $latest + 0.005 && $new_slowest <= $slew_cap && $new_skew <= $skew_cap} {
          edit_trial_end 1
          set mean [expr {[tcl::mathop::+ {*}$new_times] / [llength $new_times]}]
          puts [format "clock guard %s: %s, latest %.3f -> %.3f ns, after the mark %.3f -> %.3f ns, mean %.3f ns" \
            $clock $edit $latest $new_latest $cost $new_cost $mean]
          lassign [list $new_arrivals $new_latest $new_cost] arrivals latest cost
          incr done
          set kept 1
          break
        }
        edit_trial_end 0
        puts [format "clock guard %s: %s refused, latest %.3f ns, after the mark %.3f ns, skew %.3f ns, slowest edge %.3f ns" \
          $clock $edit $new_latest $new_cost $new_skew $new_slowest]
        dict set refused $edit 1
      }
      if {!$kept} break
    }
    set times [lmap entry $arrivals { lindex $entry 1 }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "clock guard %s: latest %.3f ns, %.3f after the mean %.3f ns, %d edits kept of %d tried" \
      $clock $latest [expr {$latest - $mean}] $mean $done $tried]
    incr kept_all $done
    incr tried_all $tried
  }
  puts "clock guard: $kept_all edits kept of $tried_all tried"
}

# After the edits the two related clocks' means may have parted. A delay cell ahead of either mux's
# functional input goes while the means stay within the tolerance, each removal routed and timed.
proc guard_pair_balance {block corner tolerance route_args extract_args} {
  set pads {}
  foreach inst [$block getInsts] {
    if {[string match u_clock_reset/u_*_clock_mux/clock_balance_pad* [$inst getName]]} { lappend pads [$inst getName] }
  }
  set core_pins [clock_register_pins core_clk]
  set cfg_pins [clock_register_pins cfg_clk]
  set removed 0
  foreach name [lsort $pads] {
    edit_trial_begin
    apply_edit $block [list bypass $name]
    routed_edits_follow $route_args $extract_args
    set core_mean [lindex [clock_spread $core_pins $corner] 0]
    set cfg_mean [lindex [clock_spread $cfg_pins $corner] 0]
    if {abs($core_mean - $cfg_mean) <= $tolerance} {
      edit_trial_end 1
      incr removed
      puts [format "clock guard: %s taken out, core_clk %.3f, cfg_clk %.3f ns" $name $core_mean $cfg_mean]
    } else {
      edit_trial_end 0
    }
  }
  puts "clock guard: $removed of [llength $pads] balance delay cells taken out"
}
