# Global route

set ::clock_tree_built 1
set flow_corners {slow fast}
source flow/setup.tcl
set reports [file dirname $::env(FLOW_OUT)]

# Put a diode beside each block input
# The flow's antenna check saw no fault on the nets into the tiles, where
# the sign-off check also counts the tile's own metal behind each pin and
# found ratios up to 320 against 200.
set diode_master [$db findMaster $antenna_cell]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $block_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    regsub -all {[^A-Za-z0-9_]} "[$inst getName]_[[$iterm getMTerm] getName]" _ stem
    set diode [odb::dbInst_create $block $diode_master ${stem}_diode]
    [$diode findITerm A] connect $net
    set box [$iterm getBBox]
    $diode setLocation [$box xCenter] [expr {[[$inst getBBox] yMin] - round($macro_halo * $dbu) - [$diode_master getHeight]}]
    $diode setPlacementStatus PLACED
    incr diodes
  }
}

# Put a diode at each input pin of a hardened level
# The level above may join its own diode to a pin's net only from a higher
# layer, which leaves the gate behind the pin unprotected on the layers
# below. In R23 the twelve-pair top read 252.95 on Metal3 at a tile input.
set pin_diodes 0
set clock_ports [dict keys $scan_domains]
if {$diode_inputs} {
  set core [$block getCoreArea]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$bterm getName] in $clock_ports} {
      continue
    }
    regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ stem
    set diode [odb::dbInst_create $block $diode_master ${stem}_pin_diode]
    [$diode findITerm A] connect $net
    set box [$bterm getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr pin_diodes
  }
}

if {$diodes + $pin_diodes > 0} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  detailed_placement
  puts "global route: $diodes diodes beside the block inputs, $pin_diodes at the level's own input pins"
}

# Keep tracks for the detailed router
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Route, and stop on overflow
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Mend timing on the routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
# Pad hold up to the margin, but not on the ports that take only what the
# fast corner needs, nor on the outputs that take none
set exact_chain [port_chain $exact_hold_ports]
set unpadded_chain [port_chain $unpadded_hold_ports]
foreach object [concat $exact_chain $unpadded_chain] {
  $object setDoNotTouch 1
}
repair_timing -hold -hold_margin $hold_margin
foreach object $exact_chain {
  $object setDoNotTouch 0
}

# Mend the hold misses that the margin left
# Where padding up to the margin would cost more setup than the path has (the
# DAC input at 175 MHz), the repair takes it all back, so the ends that still
# miss get only what the fast corner needs.
if {[sta::worst_slack_cmd min] < $exact_hold_margin} {
  repair_timing -hold -hold_margin $exact_hold_margin -hold_missed_only -skip_cell_moves
}
foreach object $unpadded_chain {
  $object setDoNotTouch 0
}

# Buffer the ports that repair left facing logic
# Timing repair can take out the only buffer behind a port that no timed path
# of the functional mode crosses, such as a scan input (scan_in[6] at 175 MHz
# in R20), and a port must meet a buffer before any logic.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_antenna* [$master getName]]} {
      continue
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ stem
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name ${stem}_port_buffer -net_name ${stem}_port
    incr port_buffers
  }
}
puts "global route: $port_buffers ports buffered again after repair"
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# Count the gcell edges over their adjusted capacity
# The router has stopped already if any edge ran out of real tracks.
set congested 0
if {[file exists $reports/congestion_repair.rpt]} {
  set file [open $reports/congestion_repair.rpt]
  set congested [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "global route: $congested gcell edges over the adjusted capacity"

# Protect the gates of long nets
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement
set antennas [check_antennas -report_file $reports/antennas.rpt]
puts "global route: $antennas antenna violations left"

# Report the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/timing_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/timing_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "global route: setup %.3f ns, hold %.3f ns, TNS %.3f ns" [expr {$setup * 1e9}] [expr {$hold * 1e9}] \
  [expr {[sta::total_negative_slack_cmd max] * 1e9}]]

# Route in detail only near closure
if {$setup * 1e9 < $route_slack_floor || $hold * 1e9 < $route_slack_floor} {
  error "global route: slack under [format %.3f $route_slack_floor] ns, read $reports/timing_setup.rpt and timing_hold.rpt"
}

write_db $::env(FLOW_OUT)
