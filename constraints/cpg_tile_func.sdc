# Tile, functional mode

set sample_period 6.667
source [file join [file dirname [info script]] cpg_tile_clocks.tcl]

# Keep the clock gates under their enables, because test_mode is tied
# low in functional use.
set_case_analysis 0 [get_ports test_mode]

# Keep every flop on its functional input, because scan_en is low outside
# the scan shift.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] cpg_tile_ports.tcl]
