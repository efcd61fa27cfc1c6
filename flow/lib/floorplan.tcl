source flow/lib/read.tcl
source flow/lib/checks.tcl

# OUTLINE, ROWS AND MACROS
source flow/$design/floorplan.tcl
check_macros $block $macro_halo

# PINS
source flow/$design/pin_order.tcl
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($micron)}]
set die_height [expr {[$die dy] / double($micron)}]
foreach edge {north south east west} {
  set layer [expr {$edge in {north south} ? $pin_layer_vertical : $pin_layer_horizontal}]
  foreach group $pin_edges($edge) {
    lassign $group centre pitch ports
    set names {}
    foreach port $ports {
      set bits [lsort -dictionary [lmap bterm [$block getBTerms] {
        set name [$bterm getName]
        expr {$name eq $port || [string match "$port\\\[*" $name] ? $name : ""}
      }]]
      set bits [lsearch -all -inline -not -exact $bits {}]
      if {![llength $bits]} { error "pin order names $port, which the design lacks" }
      lappend names {*}$bits
    }
    set position [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
    foreach name $names {
      switch $edge {
        north { set location [list $position $die_height] }
        south { set location [list $position 0] }
        east { set location [list $die_width $position] }
        west { set location [list 0 $position] }
      }
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
      set position [expr {$position + $pitch}]
    }
  }
}
set unplaced [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} || [$bterm getFirstPinPlacementStatus] ne "NONE" ? "" : [$bterm getName]}
}]
set unplaced [lsearch -all -inline -not -exact $unplaced {}]
if {[llength $unplaced]} { error "ports without a place in the pin order: $unplaced" }

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source flow/$design/pdn.tcl
check_supplies $block $power_net $ground_net unplaced

source flow/lib/save.tcl
