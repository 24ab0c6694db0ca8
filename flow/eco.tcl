# Post-route ECO

set ::clock_tree_built 1
set flow_corners {slow fast}
source flow/setup.tcl
source flow/extract.tcl
set reports [file dirname $::env(FLOW_OUT)]
set test_ports [get_ports {scan_en test_mode}]

# Sum up slack and electrical faults on extracted wires
proc eco_figures {} {
  set figures {}
  foreach scene [get_scenes *] {
    set corner [$scene name]
    dict set figures ${corner}_setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    dict set figures ${corner}_hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
  }
  dict set figures setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
  dict set figures hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e9}]
  unset_case_analysis $::test_ports
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures fanout [sta::max_fanout_violation_count]
  set_case_analysis 0 $::test_ports
  return $figures
}

proc eco_report {label figures} {
  puts [format "eco: %s, setup %.3f ns slow and %.3f ns fast, hold %.3f ns slow and %.3f ns fast,\
    TNS %.3f and %.3f ns, %d slew, %d capacitance and %d fanout faults" $label \
    [dict get $figures slow_setup] [dict get $figures fast_setup] \
    [dict get $figures slow_hold] [dict get $figures fast_hold] \
    [dict get $figures setup_tns] [dict get $figures hold_tns] \
    [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout]]
}

# Time the routed layout on its extracted wires
read_extracted_parasitics $flow_corners $reports before
set before [eco_figures]
eco_report "routed layout" $before

# Pass the database on unchanged when nothing needs repair
set worst_setup [expr {min([dict get $before slow_setup], [dict get $before fast_setup])}]
set worst_hold [expr {min([dict get $before slow_hold], [dict get $before fast_hold])}]
set faults [expr {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout]}]
set changes [open $reports/changes.txt w]
puts $changes "# cell master_before master_after setup_before setup_after hold_before hold_after"
if {$faults == 0 && $worst_setup >= $setup_margin && $worst_hold >= $eco_hold_margin} {
  close $changes
  # Date the copy now, or make sees it older than its inputs and runs the stage again
  file copy -force $::env(FLOW_IN) $::env(FLOW_OUT)
  file mtime $::env(FLOW_OUT) [clock seconds]
  puts [format "eco: nothing to repair (setup %.3f ns against a margin of %.3f, hold %.3f ns against %.3f),\
    the routed database is passed on unchanged" $worst_setup $setup_margin $worst_hold $eco_hold_margin]
  exit 0
}

# Note each cell and the slack at its pins
set masters {}
set statuses {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}
set pin_slacks {}
foreach pin [get_pins -of_objects [get_cells *]] {
  dict set pin_slacks [get_full_name $pin] [list [get_property $pin slack_max] [get_property $pin slack_min]]
}

# Repair slew, capacitance and fanout, then setup, then hold
# Each repair runs only where its check fails, and moves no placed cell.
# Hold repair pads only the ends under the margin, because by default it
# also pads ends that meet it and took 1,444 buffers for 26 ends at the top.
# The hold margin covers the hold that a tile loses in place against its own
# timing, which the flat timing of the top measures (flow/tile_in_place.tcl).
global_route -start_incremental
if {$faults > 0} {
  unset_case_analysis $test_ports
  repair_design
  set_case_analysis 0 $test_ports
}
if {$worst_setup < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
}
if {$worst_hold < $eco_hold_margin} {
  # On the routed layout the outputs left unpadded before take only what the
  # fast corner needs as well, which is little once the wires are known.
  set exact_chain [port_chain [concat $exact_hold_ports $unpadded_hold_ports]]
  set unpadded_chain {}
  foreach object [concat $exact_chain $unpadded_chain] {
    $object setDoNotTouch 1
  }
  repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves
  foreach object $exact_chain {
    $object setDoNotTouch 0
  }

  # Mend the hold misses that the margin left, with only what the fast
  # corner needs, where the margin would cost more setup than the path has
  if {[sta::worst_slack_cmd min] < $exact_hold_margin} {
    repair_timing -hold -hold_margin $exact_hold_margin -hold_missed_only -skip_cell_moves
  }
  foreach object $unpadded_chain {
    $object setDoNotTouch 0
  }
}

# Find the cells added or resized
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
set removed [expr {[dict size $masters] + [llength $added] - [llength [$block getInsts]]}]
puts "eco: [llength $added] cells added, [llength $resized] resized, $removed removed"

# Legalize the changed cells alone
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst [concat $added $resized] {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  } else {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Reroute the nets of the changed cells
set touched {}
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -or_seed $route_seed -verbose 1

# Mend antennas on the new wires
# Repair within the margin once, because the router's own cure above leaves
# the bridged nets just under the limit.
set diodes [repair_antennas $antenna_cell -ratio_margin $antenna_margin]
puts "eco: $diodes diodes added for an antenna margin of $antenna_margin %"
detailed_route -output_drc $reports/drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -or_seed $route_seed -verbose 1
set antennas [check_antennas]
for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
  puts "eco: $antennas antenna violations, repair round $round"
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_placement
  detailed_route -output_drc $reports/drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -or_seed $route_seed -verbose 1
  set antennas [check_antennas]
}
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/antennas.rpt]
puts "detailed route: $violations violations, $antennas antenna violations"
write_db $::env(FLOW_OUT)

# Time the repaired layout on its extracted wires
read_extracted_parasitics $flow_corners $reports after
set after [eco_figures]
eco_report "before" $before
eco_report "after" $after

# List each cell added or resized with the slack at its pins
# The slack before a new cell is the slack at the pins it now drives.
set after_slacks {}
foreach pin [get_pins -of_objects [get_cells *]] {
  dict set after_slacks [get_full_name $pin] [list [get_property $pin slack_max] [get_property $pin slack_min]]
}
proc worst {values} {
  set values [lsearch -all -inline -not -exact $values {}]
  if {[llength $values] == 0} {
    return -
  }
  format %.3f [tcl::mathfunc::min {*}$values]
}
foreach inst [concat $added $resized] {
  set name [$inst getName]
  set before_setup {}
  set before_hold {}
  set after_setup {}
  set after_hold {}
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    lappend pins "$name/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend pins "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
    }
  }
  foreach pin $pins {
    if {[dict exists $pin_slacks $pin]} {
      lassign [dict get $pin_slacks $pin] setup hold
      lappend before_setup $setup
      lappend before_hold $hold
    }
    if {[dict exists $after_slacks $pin]} {
      lassign [dict get $after_slacks $pin] setup hold
      lappend after_setup $setup
      lappend after_hold $hold
    }
  }
  set old [expr {[dict exists $masters $name] ? [dict get $masters $name] : "-"}]
  puts $changes [format "%s %s %s %s %s %s %s" $name $old [[$inst getMaster] getName] \
    [worst $before_setup] [worst $after_setup] [worst $before_hold] [worst $after_hold]]
}
close $changes
puts "eco: changes listed in $reports/changes.txt"
