# Timing and abstract views

set ::timing_view 1
set ::clock_tree_built 1
source flow/setup.tcl
set views $::env(FLOW_OUT)

# Free the test pins
# One view serves both modes at the level above, so it keeps the shift
# paths from scan_in and to scan_out, which the functional case analysis
# would leave out.
unset_case_analysis [get_ports {scan_en test_mode}]

# Extract the routed level
# The typical file holds the extracted wires as they are. The slow and fast
# files scale them as the sign-off timing does (flow/extract.tcl).
source flow/extract.tcl
read_extracted_parasitics [list $corner] $views $level
report_worst_slack -max
report_worst_slack -min

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
puts "views: ${level}_$corner.lib written"
