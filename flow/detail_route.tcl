# Detailed route

set ::clock_tree_built 1
source flow/setup.tcl
set reports [file dirname $::env(FLOW_OUT)]

# Route on the signal layers, with the router's seed fixed
detailed_route -output_drc $reports/drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -or_seed $route_seed -verbose 1

# Count what the router left
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/antennas.rpt]
puts "detailed route: $violations violations, $antennas antenna violations"

write_db $::env(FLOW_OUT)
