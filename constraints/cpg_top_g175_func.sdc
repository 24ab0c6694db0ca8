# Top, functional mode, 175 MHz grade

set sample_period 5.714
set fabric_period 10.0
source [file join [file dirname [info script]] cpg_top_clocks.tcl]

# Hold the DAC budget at the 150 MHz grade's 4.333 ns in and out, because it
# is the DAC interface block's own clock-to-output, setup and wire across
# the die, which do not shrink with the sample clock.
set dac_budget 4.333

# Keep the clock gates under their enables and the reset synchronizers in
# use, because test_mode is tied low in functional use.
set_case_analysis 0 [get_ports test_mode]

# Keep every flop on its functional input, because scan_en is low outside
# the scan shift.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] cpg_top_ports.tcl]
source [file join [file dirname [info script]] cpg_top_crossings.tcl]
source [file join [file dirname [info script]] cpg_top_resets.tcl]

# Drop the paths from the scan inputs into the tiles. In functional mode
# scan_en is held low, so every tile flop that a scan_in pin reaches takes its
# functional input, but the tile's timing view cannot follow that case
# analysis through its pins.
set_false_path -from [get_ports {scan_in[*]}] -to [get_pins {u_tile_*/scan_in[*]}]
