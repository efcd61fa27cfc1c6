read_db $::env(FLOW_INPUT)
set stage_output $::env(FLOW_OUTPUT)

# PHYSICAL CELLS
# Taps, decap and fill have supply pins alone. They stay in the netlist with supply pins, which LVS
# compares with the GDS, and are left out of the other.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
  }
}
puts "physical cells left out of the plain netlist: [lsort $physical]"

write_verilog -remove_cells $physical $stage_output.v
write_verilog -include_pwr_gnd $stage_output.pg.v
