# Tile, scan shift mode

set sample_period 40.0
source [file join [file dirname [info script]] cpg_tile_clocks.tcl]

# Open every clock gate, because the chains pass through disabled
# pairs too and must shift on every edge.
set_case_analysis 1 [get_ports test_mode]

# Put every flop on its scan input, because this mode times the shift
# alone and the tester holds scan_en high throughout it.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] cpg_tile_ports.tcl]
