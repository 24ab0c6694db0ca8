# Tile views

# Leave the port drivers out of the timing view, because the written model
# would count the driver's delay into every arc at the top.
rename set_driving_cell {}
proc set_driving_cell {args} {}

source flow/setup.tcl
estimate_parasitics -placement

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT)/cpg_tile.lef
}
write_timing_model -library_name cpg_tile_$corner -cell_name cpg_tile $::env(FLOW_OUT)/cpg_tile_$corner.lib
puts "views: cpg_tile_$corner.lib written"
