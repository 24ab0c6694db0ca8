# Tile power grid

source flow/setup.tcl

# Join the cells' supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails, Metal4 straps and the Metal5 straps that are the tile's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal4 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(FLOW_OUT)
