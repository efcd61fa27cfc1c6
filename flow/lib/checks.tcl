# MACROS
# Every memory is fixed inside the core, on the manufacturing grid, in an orientation that keeps its
# met4 pins upright, and clear of the other memories by two halos.
proc check_macros {block halo} {
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set micron [$block getDbUnitsPerMicron]
  set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : ""} }] {}]
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "COVER"} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} { lappend faults "$name is turned [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
      set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
      if {max($gap_x, $gap_y) < 2 * $halo * $micron} {
        lappend faults "[[lindex $macros $i] getName] and [[lindex $macros $j] getName] are closer than two halos"
      }
    }
  }
  if {[llength $faults]} { error "illegal macro placement:\n  [join $faults "\n  "]" }
  puts "check_macros: [llength $macros] memories legal"
}

# SUPPLIES
# Every supply pin of every instance is on its supply net, and each supply net is one connected grid.
# Until the cells are legalized on the rows only the grid itself is checked.
proc check_supplies {block power ground {cells legal}} {
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set want [expr {$type eq "POWER" ? $power : $ground}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $want"
      }
    }
  }
  if {[llength $faults]} {
    error "unconnected supply pins ([llength $faults]):\n  [join [lrange $faults 0 19] "\n  "]"
  }
  foreach net [list $power $ground] {
    set options [expr {$cells eq "legal" ? {} : {-floorplanning}}]
    if {[catch { check_power_grid -net $net {*}$options } message]} { error "supply net $net is not one grid: $message" }
  }
  puts "check_supplies: every supply pin connected, $power and $ground each one grid"
}

# ENDPOINTS
# An endpoint that the timer calls unconstrained counts only if no bound reaches it either; endpoints
# that only a set_max_delay from an asynchronous input reaches have a finite slack.
proc check_endpoints {mode} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops }
  set faults {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} continue
    set pins [get_pins -quiet $name]
    if {![llength $pins]} { set pins [get_ports -quiet $name] }
    if {![llength $pins]} { lappend faults "$name (unparsed)"; continue }
    # After the tree the timer also lists the address bits that the slave ignores, which drive nothing.
    if {[llength [get_ports -quiet $name]] && [get_property [lindex $pins 0] direction] eq "input"} {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [llength [$net getITerms]] == 0} continue
    }
    set slack [get_property [lindex $pins 0] slack_max]
    if {$slack eq "" || abs($slack) > 1e20} { lappend faults $name }
  }
  if {[regexp {register clock pins|combinational loop|generated clock} $text]} { lappend faults [string trim $text] }
  if {[llength $faults]} {
    error "$mode: unconstrained endpoints ([llength $faults]):\n  [join [lrange $faults 0 19] "\n  "]"
  }
  puts "check_endpoints: $mode has no unconstrained endpoint"
}
