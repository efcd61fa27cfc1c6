proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "the layout has no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "[$inst getName]/$pin is on no net" }
  return [$iterm getNet]
}

proc touch {net} {
  global touched_nets
  if {$net ni $touched_nets} { lappend touched_nets $net }
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  global block eco_prefix
  set net [odb::dbNet_create $block $eco_prefix$name]
  if {$net eq "NULL"} { error "cannot create net $eco_prefix$name" }
  touch $net
  return $net
}

proc new_cell {master name} {
  global block added_cells
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] $name]
  if {$inst eq "NULL"} { error "cannot create $name" }
  lappend added_cells $inst
  return $inst
}

proc is_buffer {inst} {
  regexp {^sky130_fd_sc_hd__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  error "[$inst getName] has no input on a net"
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc drop_net {net} {
  global touched_nets
  set touched_nets [lsearch -all -inline -not -exact $touched_nets $net]
  odb::dbNet_destroy $net
}

# Register flops are found by their names without the escapes that the netlist gave the brackets.
set plain_names [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} { dict set plain_names [string map {\\ {}} [$inst getName]] $inst }
}
proc register {name} {
  global plain_names
  if {![dict exists $plain_names $name]} { error "the layout has no register $name" }
  dict get $plain_names $name
}

proc remove_cell {inst} {
  global removed_cells
  lappend removed_cells [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { touch [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
}

# A buffer left driving nothing goes too, and so on back towards the source.
proc sweep_from {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set source [driver $net]
    if {$source eq "NULL" || ![is_buffer [$source getInst]]} break
    set upstream [input_of [$source getInst]]
    remove_cell [$source getInst]
    drop_net $net
    set net $upstream
  }
}

# PLACEMENT IN FREE SPACE
# A new cell takes the nearest row position where no cell other than fill and decap lies, and the
# fill and decap cells under it are removed. The rows are filled again after routing.
proc is_fill {inst} {
  global fill_masters
  expr {[[$inst getMaster] getName] in $fill_masters}
}


proc occupied {x0 y0 x1 y1} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    lappend cells $inst
  }
  return $cells
}

proc place_near {inst x y} {
  global block removed_cells
  set master [$inst getMaster]
  set width [$master getWidth]
  set reach 40000
  set around [occupied [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
  set best ""
  foreach row [$block getRows] {
    set row_y [lindex [$row getOrigin] 1]
    if {abs($row_y - $y) > $reach} continue
    set site_width [[$row getSite] getWidth]
    set row_box [$row getBBox]
    set blocked {}
    foreach other $around {
      if {$other eq $inst || [is_fill $other]} continue
      set box [$other getBBox]
      if {[$box yMax] <= $row_y || [$box yMin] >= [$row_box yMax]} continue
      lappend blocked [list [$box xMin] [$box xMax]]
    }
    set origin [lindex [$row getOrigin] 0]
    set first [expr {round(double($x - $width / 2 - $origin) / $site_width)}]
    set found 0
    for {set step 0} {!$found && $step * $site_width <= $reach} {incr step} {
      foreach site [list [expr {$first + $step}] [expr {$first - $step}]] {
        set left [expr {$origin + $site * $site_width}]
        set right [expr {$left + $width}]
        if {$left < [$row_box xMin] || $right > [$row_box xMax]} continue
        set free 1
        foreach span $blocked {
          if {$right > [lindex $span 0] && $left < [lindex $span 1]} { set free 0; break }
        }
        if {!$free} continue
        set gap [expr {abs($left + $width / 2 - $x) + abs($row_y - $y)}]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $left $row_y [$row getOrient]] }
        set found 1
        break
      }
    }
  }
  if {$best eq ""} { error "no free row position within [expr {$reach / 1000}] um of ($x, $y) for [$inst getName]" }
  lassign $best gap left row_y orient
  foreach other [occupied $left $row_y [expr {$left + $width}] [expr {$row_y + [$master getHeight]}]] {
    if {$other eq $inst} continue
    if {![is_fill $other]} { error "[$inst getName] would overlap [$other getName]" }
    lappend removed_cells [$other getName]
    odb::dbInst_destroy $other
  }
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
}
