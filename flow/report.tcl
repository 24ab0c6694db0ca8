# Placement reports

source flow/setup.tcl
set reports [file dirname $::env(FLOW_OUT)]
set summary [open $::env(FLOW_OUT) w]

# Add up cells and macros against the core
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getArea]}]
  } elseif {![$master isFiller] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getArea]}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.0f" [expr {$cell_area / $dbu / $dbu}]]
puts $summary [format "macro_area_um2 %.0f" [expr {$macro_area / $dbu / $dbu}]]
puts $summary [format "core_um %.2f x %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
set planned [odb::dbDoubleProperty_find $block planned_cell_area]
puts $summary [format "planned_utilization_pct %.1f" [expr {100.0 * ([$planned getValue] * $dbu * $dbu + $macro_area) / $core_area}]]

# Report the worst paths at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/timing.rpt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end -digits 3 > $reports/endpoints.rpt
report_cell_usage > $reports/cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
puts $summary [format "worst_slack_placement_ns %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $summary [format "tns_placement_ns %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]

# Estimate congestion from a global route
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 [expr {[lindex $signal_layers 1] eq "Metal5" ? 0.5 : 0.15}]
set_global_routing_layer_adjustment Metal4-[lindex $signal_layers 1] 0.15
file delete $reports/congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
set overflow 0
if {[file exists $reports/congestion.rpt]} {
  set file [open $reports/congestion.rpt]
  set overflow [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts $summary "congested_gcells $overflow"
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/timing_global_route.rpt
puts $summary [format "worst_slack_global_route_ns %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $summary [format "tns_global_route_ns %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
close $summary
set file [open $::env(FLOW_OUT)]
puts [read $file]
close $file
