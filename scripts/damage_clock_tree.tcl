set design $::env(FLOW_DESIGN)
source flow/$design/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $memory_lefs { read_lef $lef }
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

# SLOW LEAF
# The tree buffer that clocks the most CIC registers becomes a delay buffer, which delays them by far
# more than the skew limit. Its two nets are routed again, since the new cell's pins lie elsewhere,
# and the rest of the layout stays as it is.
set weakest [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
set chosen NULL
set most 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads 0
    foreach load [[$iterm getNet] getITerms] {
      if {[string match u_cic_* [[$load getInst] getName]] && [[$load getMTerm] getName] eq "CLK"} { incr loads }
    }
    if {$loads > $most} { set most $loads; set chosen $inst }
  }
}
if {$chosen eq "NULL"} { error "no tree buffer of the CIC registers found" }
puts "damage: [$chosen getName] ([[$chosen getMaster] getName], $most CIC registers) becomes [$weakest getName]"
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$clock_top
global_route -start_incremental
$chosen swapMaster $weakest
foreach iterm [$chosen getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top
write_db $::env(FLOW_OUTPUT)
