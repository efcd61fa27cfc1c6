# OUTLINE
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# ROUTING TRACKS
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# MACROS
proc macro_of {block unit} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $unit/* [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "expected one memory under $unit, found [llength $found]" }
  return [lindex $found 0]
}

set core_box [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set core_left [expr {[$core_box xMin] / double($micron)}]
set core_bottom [expr {[$core_box yMin] / double($micron)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($micron)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($micron)}]

# Each memory's south-west corner is snapped to the site and row grid, so that its pins keep one
# offset to the tracks and the rows beside it end cleanly.
foreach {column_x column} $macro_columns {
  foreach unit $column row_y $macro_rows {
    lassign $unit name orient
    set x [expr {$core_left + round($column_x / $site_width) * $site_width}]
    set y [expr {$core_bottom + round($row_y / $row_height) * $row_height}]
    place_macro -macro_name [[macro_of $block $name] getName] -location [list $x $y] -orientation $orient
  }
}
