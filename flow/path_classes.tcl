# Slack by path class

set ::clock_tree_built [expr {[info exists ::env(FLOW_CLOCKS)] && $::env(FLOW_CLOCKS) eq "propagated"}]
source flow/setup.tcl
set out $::env(FLOW_OUT)
set stage [file rootname [file tail $::env(FLOW_IN)]]
puts "classes: $level at the $corner corner, from $::env(FLOW_IN)"

# Estimate the wires from the placement
# Behind the clock tree the clocks are propagated, ahead of it ideal.
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# Name the classes by endpoint and startpoint, first match wins
set classes {
  dac_enable        {^dac_enable$}                    {}
  dac_outputs       {}                                {^dac_(data|valid)}
  reset_recovery    {}                                {RESET_B$}
  tile_reset_pin    {}                                {^u_tile_\d+/rst_sample_n$}
  sram_read         {\.u_macro/A_DOUT}                {}
  sram_inputs       {}                                {\.u_macro/A_}
  tile_ports        {^u_tile_\d+/}                    {}
  into_tiles        {}                                {^u_tile_\d+/}
  combiner          {}                                {^u_combiner\.}
  code_nco          {}                                {_code\.(bit_index|fraction)}
  slip_ramp         {}                                {(u_slip_ramp|ambiguity|rover_offset)}
  phase_accumulator {}                                {\.(phase|frequency)\[}
  products          {}                                {_product\.}
  tile_sum          {}                                {^u_sum\.}
  outputs           {}                                {^[^/.]+$}
  inputs            {^[^/.]+$}                        {}
  sram_clients      {}                                {^u_(geometry_feeder|packet_decoder|slip_scheduler|nav_fetcher|truth_collector)\.}
}

# Gather the worst path of each endpoint
set rows {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set class other
  foreach {name start_pattern end_pattern} $classes {
    if {($start_pattern eq "" || [regexp $start_pattern $start]) && ($end_pattern eq "" || [regexp $end_pattern $end])} {
      set class $name
      break
    }
  }
  if {![dict exists $rows $class] || $slack < [lindex [dict get $rows $class] 1]} {
    dict set rows $class [list [expr {[dict exists $rows $class] ? [lindex [dict get $rows $class] 0] + 1 : 1}] $slack $start $end]
  } else {
    dict set rows $class [lreplace [dict get $rows $class] 0 0 [expr {[lindex [dict get $rows $class] 0] + 1}]]
  }
}
if {[dict size $rows] == 0} {
  error "classes: no timed path"
}

# Write the classes, worst first
set file [open $out w]
puts $file "class endpoints worst_slack_ns startpoint endpoint"
foreach row [lsort -real -index 2 [lmap {name row} $rows {list $name {*}$row}]] {
  lassign $row name count slack start end
  set line [format "%s %d %.3f %s %s" $name $count $slack $start $end]
  puts $file $line
  puts "classes: $line"
}
close $file
