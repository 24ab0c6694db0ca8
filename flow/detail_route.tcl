# Detailed route

set ::clock_tree_built 1
source flow/setup.tcl
set reports [file dirname $::env(FLOW_OUT)]

# Route on the signal layers, with the router's seed fixed
detailed_route -output_drc $reports/drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -or_seed $route_seed -verbose 1

# Protect the gates near the antenna limit, then route the touched nets again
# The router cures antenna violations with bridges only down to the limit
# itself, and repair on the global routes leaves those nets to it, so the
# margin is kept here on the detailed wires.
set diodes [repair_antennas $antenna_cell -ratio_margin $antenna_margin]
puts "detailed route: $diodes diodes added for an antenna margin of $antenna_margin %"
detailed_route -output_drc $reports/drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -or_seed $route_seed -verbose 1

# Count what the router left
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/antennas.rpt]
puts "detailed route: $violations violations, $antennas antenna violations"

write_db $::env(FLOW_OUT)
