set design $::env(FLOW_DESIGN)
source flow/$design/setup.tcl
set mode $::env(FLOW_MODE)
set layout $::env(FLOW_INPUT)
set spef $::env(CLOCK_SPEF)
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : $slow_corner}]
foreach file [list $layout $spef constraints/${design}_$mode.sdc] {
  if {![file readable $file]} { error "clock stages: $file is missing" }
}

# A parasitics file written before the layout belongs to an older layout, and its nets only partly
# match. Such a file is refused rather than timed.
if {[file mtime $spef] < [file mtime $layout]} { error "clock stages: $spef is older than $layout" }

# ONE CORNER
set clock_tree_built 1
read_liberty $corner_lib($corner)
foreach lib $memory_libs { read_liberty $lib }
read_db $layout
read_sdc constraints/${design}_$mode.sdc
read_spef $spef
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set to_ns [expr {1e9}]

# Drivers without parasitics. A clock path through one of them would be timed on no wire.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set bare {}
set listing 0
foreach line [split $text \n] {
  set line [string trim $line]
  if {[regexp {^Found ([0-9]+) unannotated drivers\.$} $line]} { set listing 1; continue }
  if {[regexp {^Found ([0-9]+) partially unannotated drivers\.$} $line -> partial]} { set listing 2; continue }
  if {$line eq ""} continue
  if {!$listing} { error "clock stages: unparsed line in the annotation report: $line" }
  dict set bare [lindex $line 0] $listing
}
puts "parasitics: $spef, [dict size $bare] drivers not or partly annotated, corner $corner, mode $mode"

# HELPERS
proc location {pin} {
  global block micron
  if {[$pin is_top_level_port]} {
    set box [[lindex [[$block findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  }
  box_center $box
}

proc port_location {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "clock stages: no port $name" }
  box_center [[lindex [$bterm getBPins] 0] getBBox]
}

proc box_center {box} {
  global micron
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

proc pin_names {path} { lreverse [lmap pin [$path pins] { get_full_name $pin }] }

# Arrival (ns) of the latest or earliest path at a pin on a given edge, from the clock edge.
proc arrival {pin edge side} {
  global to_ns
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $side]
  if {$path eq "NULL" || $path eq ""} { error "clock stages: no $side arrival at [get_full_name $pin]" }
  regexp {\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark
  set clock_edge [expr {$mark eq "^" ? [lindex [[sta::find_clock $clock] waveform] 0] : [lindex [[sta::find_clock $clock] waveform] 1]}]
  list $path [expr {[$path arrival] * $to_ns - [sta::time_sta_ui $clock_edge] * 1.0}] $clock $mark
}

# The rising clock edge's path to a register clock pin, each pin with its own edge.
proc clock_path {pin clock} {
  global bare
  lassign [arrival $pin rise max] path late found mark
  if {$found ne $clock || $mark ne "^"} { error "clock stages: [get_full_name $pin] rises on $found $mark, not on $clock ^" }
  set pins [lreverse [$path pins]]
  set names [lmap item $pins { get_full_name $item }]
  set steps {}
  for {set i 0} {$i < [llength $pins]} {incr i} {
    set item [lindex $pins $i]
    set matched 0
    foreach edge {rise fall} {
      lassign [arrival $item $edge max] sub late
      if {[pin_names $sub] ne [lrange $names 0 $i]} continue
      if {[dict exists $bare [lindex $names $i]] && ([$item is_top_level_port] || [get_property $item direction] eq "output")} {
        error "clock stages: [lindex $names $i] drives a clock net without parasitics"
      }
      lassign [arrival $item $edge min] - early
      lappend steps [list $item $edge $late [expr {($early + $late) / 2.0}]]
      set matched 1
      break
    }
    if {!$matched} { error "clock stages: the latest path to [get_full_name $pin] does not pass [get_full_name $item] as the timer's worst" }
  }
  return $steps
}

proc slew_at {pin edge} { get_property $pin [expr {$edge eq "rise" ? "slew_max_rise" : "slew_max_fall"}] }

proc kind_of {name} {
  if {[regexp {(scan_clock_pad|clock_balance_pad)[0-9]*$} $name]} { return pad }
  if {[string match u_clock_reset/u_*_clock_mux/u_cell $name]} { return mux }
  if {[string match u_clock_reset/u_*_clock_gate/u_cell $name]} { return gate }
  return ""
}

# Rows of instance, cell, location, cell and wire delay and arrivals, one for each stage.
proc stage_rows {steps} {
  set rows {}
  set level 0
  set after_mux 0
  set previous_out ""
  for {set i 0} {$i < [llength $steps]} {incr i} {
    lassign [lindex $steps $i] pin edge late middle
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
      lassign [location $pin] x y
      lappend rows [list port $name port $x $y [slew_at $pin $edge] - - $late $middle]
      set previous_out [lindex $steps $i]
      continue
    }
    set direction [get_property $pin direction]
    if {$direction eq "output"} continue
    set wire [expr {$late - [lindex $previous_out 2]}]
    set inst [get_full_name [$pin instance]]
    set cell [get_property [$pin instance] ref_name]
    lassign [location $pin] x y
    if {$i == [llength $steps] - 1} {
      lappend rows [list "leaf wire" $inst [regsub {^sky130_fd_sc_hd__} $cell {}] $x $y [slew_at $pin $edge] - $wire $late $middle]
      break
    }
    set out [lindex $steps [expr {$i + 1}]]
    if {[get_property [lindex $out 0] direction] ne "output" || [get_full_name [[lindex $out 0] instance]] ne $inst} {
      error "clock stages: no output of $inst follows $name on the path"
    }
    set kind [kind_of $inst]
    if {$kind eq "mux"} { set after_mux 1 }
    if {$kind eq ""} { set kind [expr {$after_mux ? "tree [incr level]" : "feed"}] }
    set delay [expr {[lindex $out 2] - $late}]
    lappend rows [list $kind "$inst ([get_full_name [$pin port]] [expr {$edge eq "rise" ? "r" : "f"}])" [regsub {^sky130_fd_sc_hd__} $cell {}] \
      $x $y [slew_at $pin $edge] $delay $wire [lindex $out 2] [lindex $out 3]]
    set previous_out $out
  }
  return $rows
}

# A simple reStructuredText table; numbers take three decimals.
proc table {header rows} {
  set widths [lmap column $header { string length $column }]
  set text {}
  foreach row $rows {
    set cells {}
    foreach value $row width $widths {
      if {[string is double -strict $value] && ![string is integer -strict $value]} { set value [format %.3f $value] }
      lappend cells $value
    }
    lappend text $cells
  }
  foreach cells $text {
    set widths [lmap value $cells width $widths { expr {max($width, [string length $value])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] " "]
  puts $rule
  puts [join [lmap column $header width $widths { format %-${width}s $column }] " "]
  puts $rule
  foreach cells $text { puts [join [lmap value $cells width $widths { format %-${width}s $value }] " "] }
  puts $rule
  puts ""
}

set stage_header {Stage Instance Cell x y {Slew in} {Cell delay} {Wire delay} {Late arrival} {Mid arrival}}

# SINKS
# Registers as the clock check counts them (rising edge, no memory, no clock gate), and the memory
# clock pins, which count for the centroids only.
set clock [expr {$mode eq "shift" ? "scan_clk" : "core_clk"}]
set registers {}
set macros {}
foreach pin [all_registers -clock [get_clocks $clock] -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match *clkp* [get_property $cell ref_name]] || [get_property $cell is_macro]} continue
  lappend registers $pin
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK" && ![string match clk* [[$iterm getMTerm] getName]]} continue
    if {[$iterm getNet] eq "NULL"} continue
    lappend macros [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
}
if {![llength $registers]} { error "clock stages: no register on $clock" }

# Domain of each sink: the clock mux on its path.
proc domain_of {pin clock} {
  lassign [arrival $pin rise max] path
  foreach name [pin_names $path] {
    if {[regexp {^u_clock_reset/u_([a-z]+)_clock_mux/u_cell/X$} $name -> domain]} { return $domain }
  }
  error "clock stages: [get_full_name $pin] is behind no clock mux"
}

set times {}
set domains {}
set latest_pin ""
set latest_time -1e9
foreach pin $registers {
  lassign [arrival $pin rise max] - late
  lassign [arrival $pin rise min] - early
  set middle [expr {($early + $late) / 2.0}]
  set domain [domain_of $pin $clock]
  dict lappend times $domain $middle
  dict lappend domains $domain $pin
  if {$middle > $latest_time} { set latest_time $middle; set latest_pin $pin }
}
foreach pin $macros { dict lappend domains [domain_of $pin $clock] $pin }

# LATEST PATH
set all_times [concat {*}[dict values $times]]
puts [format "%s, %s: %d registers, mean %.3f ns, latest %.3f ns at %s (mid arrival)" $clock $corner [llength $all_times] \
  [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}] $latest_time [get_full_name $latest_pin]]
puts ""
table $stage_header [stage_rows [clock_path $latest_pin $clock]]

# DOMAINS IN SHIFT MODE
# Each domain's parts are read off the path of its latest register: the feed ends at the first delay
# cell (or at the mux), the pads end at the mux input, and the tree runs from the mux output, or
# the root gate output, to the mean of the registers.
if {$mode eq "shift"} {
  set split_rows {}
  foreach domain [lsort [dict keys $times]] {
    set values [dict get $times $domain]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set latest [tcl::mathfunc::max {*}$values]
    set last ""
    foreach pin [dict get $domains $domain] {
      if {$pin in $macros} continue
      lassign [arrival $pin rise max] - late
      lassign [arrival $pin rise min] - early
      if {($early + $late) / 2.0 == $latest} { set last $pin; break }
    }
    set marks {}
    foreach step [clock_path $last $clock] {
      lassign $step pin edge late middle
      set name [get_full_name $pin]
      set kind [kind_of [expr {[$pin is_top_level_port] ? "" : [get_full_name [$pin instance]]}]]
      if {$kind eq "pad" && ![dict exists $marks pad_in]} { dict set marks pad_in [list $middle $pin $edge] }
      if {$kind eq "mux" && [get_property $pin direction] eq "input"} { dict set marks mux_in [list $middle $pin $edge] }
      if {$kind eq "mux" && [get_property $pin direction] eq "output"} { dict set marks mux_out [list $middle $pin $edge] }
      if {$kind eq "gate" && [get_property $pin direction] eq "output"} { dict set marks gate_out [list $middle $pin $edge] }
    }
    foreach mark {mux_in mux_out} { if {![dict exists $marks $mark]} { error "clock stages: the $domain path has no mux $mark" } }
    set mux_in [lindex [dict get $marks mux_in] 0]
    set mux_out [lindex [dict get $marks mux_out] 0]
    set feed [expr {[dict exists $marks pad_in] ? [lindex [dict get $marks pad_in] 0] : $mux_in}]
    set gate [expr {[dict exists $marks gate_out] ? [lindex [dict get $marks gate_out] 0] - $mux_out : 0.0}]
    set tree_start [expr {$mux_out + $gate}]

    # Pad delay on the early and the late path alone, for the hold estimate below.
    set pad_early 0.0
    set pad_late 0.0
    if {[dict exists $marks pad_in]} {
      lassign [dict get $marks pad_in] - pad_pin pad_edge
      lassign [dict get $marks mux_in] - mux_pin mux_edge
      set pad_early [expr {[lindex [arrival $mux_pin $mux_edge min] 1] - [lindex [arrival $pad_pin $pad_edge min] 1]}]
      set pad_late [expr {[lindex [arrival $mux_pin $mux_edge max] 1] - [lindex [arrival $pad_pin $pad_edge max] 1]}]
    }
    dict set pad_delay $domain [list $pad_early $pad_late]

    set sinks [dict get $domains $domain]
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $sinks {
      lassign [location $pin] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set memory_pins [llength [lmap pin $sinks { if {$pin in $macros} { set pin } else continue }]]
    dict set centroid $domain [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}] [llength $sinks] $memory_pins]
    lappend split_rows [list $domain [llength $values] $mean $latest $feed [expr {$mux_in - $feed}] [expr {$mux_out - $mux_in}] \
      $gate [expr {$mean - $tree_start}]]
  }
  puts "scan_clk by domain, $corner (mid arrivals, ns)"
  puts ""
  table {Domain Registers Mean Latest Feed Pads Mux {Root gate} {Tree to mean}} $split_rows

  # PLACEMENT OF THE MUXES
  set port_of {core core_clk cfg cfg_clk smp smp_clk}
  set scan_port [port_location scan_clk]
  set place_rows {}
  foreach {domain inst} {core u_clock_reset/u_core_clock_mux/u_cell cfg u_clock_reset/u_cfg_clock_mux/u_cell
                         smp u_clock_reset/u_smp_clock_mux/u_cell core u_clock_reset/u_core_clock_gate/u_cell} {
    set here [location [lindex [get_pins -quiet [list $inst/X $inst/GCLK]] 0]]
    set own [port_location [dict get $port_of $domain]]
    lassign [dict get $centroid $domain] center_x center_y
    set apart [lmap other [list $scan_port $own [list $center_x $center_y]] {
      expr {abs([lindex $here 0] - [lindex $other 0]) + abs([lindex $here 1] - [lindex $other 1])}
    }]
    lappend place_rows [list $inst {*}[lmap value $here { format %.1f $value }] {*}[lmap value $apart { format %.0f $value }]]
  }
  set port_rows {}
  foreach port {scan_clk core_clk cfg_clk smp_clk} {
    lappend port_rows [list $port {*}[lmap value [port_location $port] { format %.1f $value }]]
  }
  dict for {domain entry} $centroid {
    lappend port_rows [list "$domain sinks ([lindex $entry 2], [lindex $entry 3] memory)" {*}[lmap value [lrange $entry 0 1] { format %.1f $value }]]
  }
  puts "ports and sink centroids (um)"
  puts ""
  table {Place x y} $port_rows
  puts "muxes and root gate (um, Manhattan distances)"
  puts ""
  table {Instance x y {To scan_clk} {To own port} {To centroid}} $place_rows

  # PATHS BETWEEN DOMAINS
  # Without the pads the launch clock loses its early pad delay and the capture clock its late one;
  # the data path is left as it is.
  set cross_rows {}
  set list_rows {}
  foreach launch [lsort [dict keys $domains]] {
    foreach capture [lsort [dict keys $domains]] {
      if {$launch eq $capture} continue
      set from [dict get $domains $launch]
      set to [lsort -unique [lmap pin [dict get $domains $capture] { get_full_name [get_cells -of_objects $pin] }]]
      set ends [find_timing_paths -path_delay min -from $from -to [get_cells $to] -group_path_count 100000 -endpoint_path_count 1]
      set found {}
      set pins {}
      foreach end $ends {
        set slack [expr {[get_property $end slack]}]
        set without [expr {$slack - [lindex [dict get $pad_delay $launch] 0] + [lindex [dict get $pad_delay $capture] 1]}]
        set endpoint_pin [get_property $end endpoint]
        set endpoint [get_full_name $endpoint_pin]
        lappend found [list "$launch to $capture" [get_full_name [get_property $end startpoint]] $endpoint $slack $without]
        dict incr pins [expr {[[[sta::sta_to_db_inst [$endpoint_pin instance]] getMaster] isBlock] ? "memory" : "register"}]
      }
      if {![llength $found]} {
        lappend cross_rows [list $launch $capture 0 - - -]
        continue
      }
      set found [lsort -real -index 3 $found]
      lappend list_rows {*}[lrange $found 0 2]
      set worst [lindex $found 0]
      set without [tcl::mathfunc::min {*}[lmap row $found { lindex $row 4 }]]
      lappend cross_rows [list $launch $capture [llength $found] [join [lmap {pin count} $pins { string cat $pin " " $count }] ", "] \
        [lindex $worst 3] $without]
    }
  }
  puts "hold between domains, $corner (ns)"
  puts ""
  table {Launch Capture Endpoints {Endpoint pins} {Worst slack} {Worst without pads}} $cross_rows
  puts "the three worst of each pair"
  puts ""
  table {Domains Startpoint Endpoint Slack {Without pads}} $list_rows
  set pad_rows [lmap {domain delays} $pad_delay { list $domain {*}$delays }]
  table {Domain {Pad delay early} {Pad delay late}} $pad_rows
}
