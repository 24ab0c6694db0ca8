# Top power grid

source flow/setup.tcl

# Join the supply pins of the cells, the SRAMs and the tiles
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails, a ring and TopMetal straps over the die
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross the SRAMs' Metal4 supply pins with Metal5 straps
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Join the tiles' Metal5 supply pins from TopMetal1
define_pdn_grid -name tile -macro -cells $block_masters -voltage_domains CORE
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(FLOW_OUT)
