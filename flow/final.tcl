# Fill and final views

set ::clock_tree_built 1
set flow_corners {slow fast}
source flow/setup.tcl
source flow/extract.tcl
set out [file rootname $::env(FLOW_OUT)]
set reports [file dirname $::env(FLOW_OUT)]

# Fill the gaps in the rows
# Plain fill cells only, because the kit's decap cells break rule M1.b.
filler_placement $fill_cells
check_placement

# Join the supply pins of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Write the views before extraction, which drops the router's patches
write_db $::env(FLOW_OUT)
write_def $out.def
write_verilog -remove_cells $fill_cells $out.v

# Report timing on extracted wires at both corners
# The wires take the scaled capacitance of each corner, as in the ECO stage and sign-off,
# so that the routed-layout check judges the figures that sign-off will.
read_extracted_parasitics $flow_corners $reports final
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/timing_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/timing_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_clock_skew > $reports/clock_skew.rpt
set summary [open $reports/summary.txt w]
foreach view_corner $flow_corners {
  set scene [lindex [get_scenes $view_corner] 0]
  foreach {side check} {max setup min hold} {
    puts $summary [format "%s_%s_wns_ns %.3f" $view_corner $check [expr {[sta::worst_slack_scene $scene $side] * 1e9}]]
    puts $summary [format "%s_%s_tns_ns %.3f" $view_corner $check [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
  }
}
puts $summary "antenna_violations [check_antennas]"
close $summary
set file [open $reports/summary.txt]
puts -nonewline [read $file]
close $file
