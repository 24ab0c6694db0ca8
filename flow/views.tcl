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
# The kit's extraction rules are nominal. The slow and fast files scale the
# capacitance by the spread of the kit's maximum and minimum rule sets, 12%
# each way, as the sign-off timing does.
set rules $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
if {$corner eq "typ"} {
  extract_parasitics -for_timing -ext_model_file $rules
} else {
  extract_parasitics -ext_model_file $rules
  set spef $views/${level}_$corner.spef
  write_spef $spef.nominal
  set spread [dict get {slow 1.12 fast 0.88} $corner]
  set source [open $spef.nominal]
  set target [open $spef w]
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> scale unit]} {
      set line "*C_UNIT [expr {$scale * $spread}] $unit"
    }
    puts $target $line
  }
  close $source
  close $target
  file delete $spef.nominal
  read_spef $spef
}
report_worst_slack -max
report_worst_slack -min

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
puts "views: ${level}_$corner.lib written"
