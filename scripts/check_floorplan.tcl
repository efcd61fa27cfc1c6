lassign $argv def_file
set design tahr_trk
source flow/$design/setup.tcl
source flow/$design/pin_order.tcl

set failures 0
proc verdict {name ok text} {
  global failures
  puts [format "%-4s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} { incr failures }
}
proc plain {name} { string map {\\ ""} $name }
proc section {text name} {
  set start [string first "\n$name " $text]
  set start [string first "\n" $text [expr {$start + 1}]]
  string range $text $start [expr {[string first "\nEND $name" $text $start] - 1}]
}

# CELL SIZES
foreach lef [concat [list $tech_lef $cell_lef] $memory_lefs] {
  set file [open $lef]
  foreach line [split [read $file] \n] {
    if {[regexp {^(?:MACRO|SITE)\s+(\S+)} $line -> master]} continue
    if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      set size($master) [list $width $height]
    }
    if {[regexp {^\s*CLASS\s+(\S+)} $line -> kind]} { set class($master) $kind }
  }
  close $file
}

# LAYOUT
set file [open $def_file]
set text [read $file]
close $file
regexp {UNITS DISTANCE MICRONS (\d+)} $text -> micron
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_x0 die_y0 die_x1 die_y1

set core {}
foreach {-> x y count step} [regexp -all -inline -line {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0} $text] {
  set x1 [expr {$x + $count * $step}]
  set y1 [expr {$y + int(round([lindex $size($site) 1] * $micron))}]
  if {![llength $core]} { set core [list $x $y $x1 $y1] }
  lassign $core a b c d
  set core [list [expr {min($a, $x)}] [expr {min($b, $y)}] [expr {max($c, $x1)}] [expr {max($d, $y1)}]]
}

set section [section $text COMPONENTS]
set components {}
foreach line [split $section \n] {
  if {[regexp {^\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?} $line -> name master status x y orient]} {
    dict set components $name [list $master $status $x $y $orient]
  }
}

set section [section $text PINS]
set pins {}
set input_ports {}
foreach entry [split [string map [list "\n" " "] $section] ";"] {
  if {![regexp {^\s*-\s+(\S+)} $entry -> name]} continue
  set layer [lindex [regexp -inline {\+\s+LAYER\s+(\S+)} $entry] 1]
  if {[regexp {DIRECTION INPUT} $entry]} { dict set input_ports $name 1 }
  if {[regexp {\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry -> x y]} {
    dict set pins [plain $name] [list $x $y $layer [regexp {USE (POWER|GROUND)} $entry]]
  } else {
    dict set pins [plain $name] [list {} {} $layer [regexp {USE (POWER|GROUND)} $entry]]
  }
}

set section [section $text NETS]
set driver {}
set net_layers {}
foreach entry [split [string map [list "\n" " "] $section] ";"] {
  if {![regexp {^\s*-\s+(\S+)(.*)$} $entry -> net body]} continue
  set connections [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $body]
  foreach {-> inst pin} $connections { dict set net_of [plain $inst]/$pin $net }
  dict set connections_of $net $connections
  foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(met\d|li1)} $body] { dict set net_layers $net $layer 1 }
}
unset text section

# UTILIZATION
# Standard cells with taps, and the memories, over the core. Filler and decap cells are left out.
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0) / $micron / $micron}]
set cell_area 0.0
set macro_area 0.0
set unplaced {}
dict for {name entry} $components {
  lassign $entry master status
  if {[string match *fill* $master] || [string match *decap* $master]} continue
  lassign $size($master) width height
  if {[string match BLOCK* $class($master)]} {
    set macro_area [expr {$macro_area + $width * $height}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
  if {$status eq "UNPLACED"} { lappend unplaced [plain $name] }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set routed [expr {[dict size $net_layers] > 0}]
set utilization_floor [expr {$routed ? $utilization_target - $utilization_tolerance : 0.0}]
verdict utilization [expr {$utilization <= $utilization_limit && $utilization >= $utilization_floor}] [format \
  "%.2f %% within %.1f to %.1f %% (cells %.0f um2, memories %.0f um2, core %.2f x %.2f um)" \
  $utilization $utilization_floor $utilization_limit $cell_area $macro_area [expr {($core_x1 - $core_x0) / double($micron)}] [expr {($core_y1 - $core_y0) / double($micron)}]]

# OUTLINE
set die_width [expr {($die_x1 - $die_x0) / double($micron)}]
set die_height [expr {($die_y1 - $die_y0) / double($micron)}]
set core_aspect [expr {double($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
verdict aspect-ratio [expr {abs($core_aspect / $aspect_ratio - 1.0) <= 0.05}] \
  [format "core %.3f, within 5 %% of %.2f" $core_aspect $aspect_ratio]
verdict die-area [expr {$die_width * $die_height <= $die_area_limit}] \
  [format "%.2f x %.2f um, %.0f um2 of at most %.0f" $die_width $die_height [expr {$die_width * $die_height}] $die_area_limit]
verdict placed [expr {![llength $unplaced]}] "[llength $unplaced] unplaced instances [lrange $unplaced 0 4]"

# MACROS
# Each memory sits within a micron of its column and row, since placement may shift it by a track to
# line its pins up, in its own orientation, fixed. None is turned by 90 degrees, so the met4 pins stay
# upright.
set planned {}
foreach {column_x column} $macro_columns {
  foreach unit $column row_y $macro_rows {
    lassign $unit unit orient
    dict set planned $unit [list $column_x $row_y [dict get {R0 N MY FN MX FS R180 S} $orient]]
  }
}
set macros {}
set misplaced {}
dict for {name entry} $components {
  lassign $entry master status x y orient
  if {![string match BLOCK* $class($master)]} continue
  lassign $size($master) width height
  if {$orient in {W E FW FE}} { lassign [list $height $width] width height }
  lappend macros [list [plain $name] $x $y [expr {$x + int(round($width * $micron))}] [expr {$y + int(round($height * $micron))}]]
  regexp {^[^/]+} [plain $name] unit
  if {![dict exists $planned $unit]} { lappend misplaced "[plain $name] has no place in the floorplan"; continue }
  lassign [dict get $planned $unit] column_x row_y want
  set dx [expr {($x - $core_x0) / double($micron) - $column_x}]
  set dy [expr {($y - $core_y0) / double($micron) - $row_y}]
  if {$orient ne $want || $status ne "FIXED"} { lappend misplaced "[plain $name] $orient $status, not $want FIXED" }
  if {abs($dx) > 1.0 || abs($dy) > 1.0} {
    lappend misplaced [format "%s %.2f %.2f um off its place" [plain $name] $dx $dy]
  }
}
verdict orientation [expr {[llength $macros] == [dict size $planned] && ![llength $misplaced]}] \
  "[llength $macros] memories at their places and orientations; faults: [expr {[llength $misplaced] ? $misplaced : "none"}]"

# KEEP-OUTS
# No standard cell inside the halo around a memory.
set halo [expr {int(round($macro_halo * $micron))}]
set intruders {}
dict for {name entry} $components {
  lassign $entry master status x y
  if {[string match BLOCK* $class($master)] || $status eq "UNPLACED"} continue
  lassign $size($master) width height
  set x1 [expr {$x + int(round($width * $micron))}]
  set y1 [expr {$y + int(round($height * $micron))}]
  foreach macro $macros {
    lassign $macro macro_name mx0 my0 mx1 my1
    if {$x < $mx1 + $halo && $x1 > $mx0 - $halo && $y < $my1 + $halo && $y1 > $my0 - $halo} {
      lappend intruders "[plain $name] at [expr {$x / double($micron)}] [expr {$y / double($micron)}] near $macro_name"
      break
    }
  }
}
verdict keep-outs [expr {![llength $intruders]}] \
  "[llength $intruders] cells within $macro_halo um of a memory [lrange $intruders 0 2]"

# PIN SIDES
set expected {}
foreach edge {north south east west} {
  foreach group $pin_edges($edge) {
    foreach port [lindex $group 2] { dict set expected [plain $port] $edge }
  }
}
set misplaced {}
set counted 0
dict for {name entry} $pins {
  lassign $entry x y layer supply
  if {$supply} continue
  set port $name
  if {![dict exists $expected $port]} { regsub {\[\d+\]$} $name {} port }
  if {![dict exists $expected $port]} { lappend misplaced "$name has no side in the pin order"; continue }
  if {$x eq ""} { lappend misplaced "$name is unplaced"; continue }
  set edge [expr {$x <= $die_x0 + 1000 ? "west" : $x >= $die_x1 - 1000 ? "east" : $y <= $die_y0 + 1000 ? "south" : $y >= $die_y1 - 1000 ? "north" : "inside"}]
  if {$edge ne [dict get $expected $port]} { lappend misplaced "$name on the $edge edge, not [dict get $expected $port]" }
  incr counted
}
verdict pin-sides [expr {![llength $misplaced]}] "$counted signal pins checked; faults: [expr {[llength $misplaced] ? [lrange $misplaced 0 4] : "none"}]"

# ROUTING LAYERS
# Signals stay on met1 to met4: the flow's settings, the pins and any routed wire.
set allowed {li1 met1 met2 met3 met4}
set high {}
foreach setting {signal_bottom signal_top pin_layer_horizontal pin_layer_vertical} {
  if {[set $setting] ni $allowed} { lappend high "$setting = [set $setting]" }
}
dict for {name entry} $pins {
  lassign $entry x y layer supply
  if {!$supply && $layer ni $allowed} { lappend high "pin $name on $layer" }
}
dict for {net layers} $net_layers {
  foreach layer [dict keys $layers] { if {$layer ni $allowed} { lappend high "net [plain $net] on $layer" } }
}
verdict routing-layers [expr {$signal_top eq "met4" && ![llength $high]}] \
  "signals on $signal_bottom to $signal_top; faults: [expr {[llength $high] ? [lrange $high 0 4] : "none"}]"

# SCAN CHAINS
# Each chain is traced back from its scan_out port through buffers to scan_in, and each flop's clock
# back through buffers, clock gates and the functional input of the clock muxes to a clock port.
proc driver_of {net} {
  foreach {-> inst pin} [dict get $::connections_of $net] {
    if {$inst eq "PIN"} {
      if {[dict exists $::input_ports $pin]} { return [list PIN $pin] }
      continue
    }
    set master [lindex [dict get $::components $inst] 0]
    if {$pin in {X Y Q Q_N GCLK}} { return [list $inst $pin $master] }
  }
  return {}
}
proc through {inst master} {
  if {[regexp {__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_} $master]} { return {A 0} }
  if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_} $master]} { return {A 1} }
  if {[regexp {__(sdlclkp|dlclkp)_} $master]} { return {CLK 0} }
  if {[regexp {__mux2_} $master]} { return {A0 0} }
  return ""
}

# The driving register or port of a pin, through buffers, inverters, clock gates and the functional
# input of clock muxes, with the number of inversions on the way.
proc source_of {inst pin} {
  set inversions 0
  for {set step 0} {$step < 64} {incr step} {
    if {![dict exists $::net_of [plain $inst]/$pin]} { return "" }
    set found [driver_of [dict get $::net_of [plain $inst]/$pin]]
    if {![llength $found]} { return "" }
    lassign $found inst pin master
    if {$inst eq "PIN"} { return [list PIN [plain $pin] $inversions] }
    set input [through $inst $master]
    if {$input eq ""} { return [list $inst $pin $inversions] }
    lassign $input pin inverting
    incr inversions $inverting
  }
  return ""
}

set scan_families [dict values $scan_flop_map]
set chains {}
set faults {}
for {set index 0} {[dict exists $pins "scan_out\[$index\]"]} {incr index} {
  set flops {}
  set link [source_of PIN "scan_out\[$index\]"]
  while {[llength $link] && [lindex $link 0] ne "PIN"} {
    lassign $link inst pin inversions
    if {$inversions % 2} { lappend faults "chain $index inverts between [plain $inst] and the next stage" }
    set master [lindex [dict get $components $inst] 0]
    if {[regsub {_[0-9]+$} $master {}] ni $scan_families} { lappend faults "chain $index passes [plain $inst] ($master)"; break }
    set flops [linsert $flops 0 $inst]
    if {[llength $flops] > 100000} break
    set link [source_of $inst SCD]
  }
  if {[lrange $link 0 1] ne [list PIN "scan_in\[$index\]"] || [lindex $link 2] % 2} { lappend faults "chain $index does not start at scan_in\[$index\] ([lrange $link 0 1])" }
  set domains [lsort -unique [lmap inst $flops { lindex [source_of $inst CLK] 1 }]]
  if {[llength $domains] != 1} { lappend faults "chain $index spans clocks {$domains}" }
  foreach end [list [lindex $flops 0] [lindex $flops end]] {
    foreach pattern $sync_first_stage_patterns {
      if {[string match $pattern [plain $end]]} { lappend faults "chain $index ends on [plain $end]" }
    }
  }
  lappend chains [list $index [lindex $domains 0] [llength $flops]]
}
set planned_domains {}
dict for {clock count} $scan_chains { lappend planned_domains {*}[lrepeat $count $clock] }
foreach chain $chains {
  lassign $chain index domain
  if {$domain ne [lindex $planned_domains $index]} { lappend faults "chain $index is on $domain, not [lindex $planned_domains $index]" }
}
set lengths [lmap chain $chains { lindex $chain 2 }]
set by_domain {}
foreach chain $chains { dict lappend by_domain [lindex $chain 1] [lindex $chain 2] }
dict for {domain counts} $by_domain {
  if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} { lappend faults "chains on $domain differ by more than one flop: $counts" }
}
set scan_flops 0
dict for {name entry} $components {
  if {[regsub {_[0-9]+$} [lindex $entry 0] {}] in $scan_families} { incr scan_flops }
}
if {[tcl::mathop::+ 0 {*}$lengths] != $scan_flops} { lappend faults "chains hold [tcl::mathop::+ 0 {*}$lengths] of $scan_flops scan flops" }
verdict scan-chains [expr {[llength $chains] == [llength $planned_domains] && ![llength $faults]}] \
  "[llength $chains] chains ([join [lmap chain $chains { format "%s %d" [lindex $chain 1] [lindex $chain 2] }] ", "]); faults: [expr {[llength $faults] ? [lrange $faults 0 4] : "none"}]"

puts [expr {$failures ? "check_floorplan: $failures checks failed" : "check_floorplan: all checks passed"}]
exit [expr {$failures ? 1 : 0}]
