# SUPPLY CONNECTIONS
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $power_net -pin_pattern "^${power_net}\$"
add_global_connection -net $ground_net -pin_pattern "^${ground_net}\$"
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
# The met5 straps run out to the west and east die edges, where they are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width(met4) -pitch $strap_pitch(met4) -offset [expr {$strap_pitch(met4) / 4}]
add_pdn_stripe -grid core -layer met5 -width $strap_width(met5) -pitch $strap_pitch(met5) -offset [expr {$strap_pitch(met5) / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MEMORY GRIDS
# The core's met4 straps stop at the memory halos. Its met5 straps pass over the memories and drop by
# via4 onto the west and east met4 sides of each memory's own ring.
define_pdn_grid -name memory -macro -cells $memory_masters -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_connect -grid memory -layers {met4 met5}

pdngen
