source flow/lib/read.tcl
source flow/lib/checks.tcl

# REGIONS
proc matches {name patterns} {
  foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
  return 0
}

set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set groups {}
foreach {name boxes cells clock clocked_cells} $placement_regions {
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign [lmap value $box { expr {int(round($value * $micron))} }] x0 y0 x1 y1
    odb::dbBox_create $region [expr {[$core xMin] + $x0}] [expr {[$core yMin] + $y0}] \
      [expr {[$core xMin] + $x1}] [expr {[$core yMin] + $y1}]
  }
  $region setRegionType INCLUSIVE
  lappend groups [odb::dbGroup_create $region $name] $cells $clock $clocked_cells
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set name [$inst getName]
  foreach {group cells clock clocked_cells} $groups {
    set member [matches $name $cells]
    if {!$member && $clock ne "" && [matches $name $clocked_cells] && [$inst findITerm CLK] ne "NULL"} {
      set clocks [lmap found [get_property [sta::find_pin $name/CLK] clocks] { get_name $found }]
      set member [expr {$clocks eq [list $clock]}]
    }
    if {$member} {
      $group addInst $inst
      break
    }
  }
}
foreach {group cells clock clocked_cells} $groups { puts "region [$group getName]: [llength [$group getInsts]] cells" }

# Tie cells abutting some cells break a poly rule, so they keep a site free on each side.
set_placement_padding -masters $tie_master -left 1 -right 1

global_placement -timing_driven -density $place_density -random_seed $place_seed

# The regions guide global placement only. Kept, they would make the legalizer drag every cell that
# repair later moves or adds back into its region, or out of a region it never joined.
foreach region [$block getRegions] {
  foreach group [$region getGroups] { odb::dbGroup_destroy $group }
  odb::dbRegion_destroy $region
}

check_macros $block $macro_halo
check_supplies $block $power_net $ground_net unplaced
source flow/lib/save.tcl
