source flow/lib/read.tcl
source flow/lib/checks.tcl

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# FLOP SWAP
# Each plain flop becomes the scan flop of the same size under the same name, so that the netlist still
# pairs with the RTL register by register. Scan data stays open until the chains are stitched.
set db [ord::get_db]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} continue
  if {![dict exists $scan_flop_map $family]} {
    # Memories and clock gates are sequential too, but are no part of a chain.
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match *clkp* $master]} {
      lappend kept "[$inst getName] ($master)"
    }
    continue
  }
  set scan_master [$db findMaster [dict get $scan_flop_map $family]_$size]
  if {$scan_master eq "NULL"} { error "no scan flop for $master" }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
  [$scan_inst findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
global_connect
puts "scan swap: $swapped flops swapped"
if {[llength $kept]} { error "sequential cells without a scan twin: [lrange $kept 0 19]" }

check_supplies $block $power_net $ground_net unplaced
source flow/lib/save.tcl
