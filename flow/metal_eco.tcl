# Metal-only ECO

# Keep the thread count of the command line, which setup.tcl would raise
set threads [ord::thread_count]
set ::clock_tree_built 1
set flow_corners {slow fast}
source flow/setup.tcl
source flow/extract.tcl
set_thread_count $threads
set started [clock seconds]
set out [file rootname $::env(FLOW_OUT)]
set reports [file dirname $::env(FLOW_OUT)]
file mkdir $reports
puts "metal eco: $level from $::env(FLOW_IN) with $::env(FLOW_CHANGE), $threads threads"

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Find a net or instance by its name as the database prints it, or with
# the brackets of a bus left bare
proc find_named {kind name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$::block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

# Shapes of a net's routed wire, sorted, so that two readings compare equal
# however the router encoded them
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list [$via getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $shapes]
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [microns [$wire getLength]]
}

# Each instance with its master, place and status
proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}

# Stop on any cell added, removed, moved or resized since the start
proc check_cells {step} {
  set now [cell_state]
  set faults {}
  dict for {name state} $::cells_before {
    if {![dict exists $now $name]} {
      lappend faults "$name removed"
    } elseif {[lindex [dict get $now $name] 0] ne [lindex $state 0]} {
      lappend faults "$name resized from [lindex $state 0] to [lindex [dict get $now $name] 0]"
    } elseif {[dict get $now $name] ne $state} {
      lappend faults "$name moved from {[lrange $state 1 end]} to {[lrange [dict get $now $name] 1 end]}"
    }
  }
  dict for {name state} $now {
    if {![dict exists $::cells_before $name]} {
      lappend faults "$name added ([lindex $state 0])"
    }
  }
  if {[llength $faults]} {
    error "metal eco: $step changed [llength $faults] cells, a metal-only change may not:\n  [join [lrange $faults 0 19] "\n  "]"
  }
  puts "metal eco: $step, all [dict size $now] cells as they were"
}

# Route in detail, and count the antenna faults that the router bridged
proc route_details {} {
  global reports signal_layers route_seed
  utl::redirectStringBegin
  set failed [catch {
    detailed_route -output_drc $reports/drc.rpt \
      -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
      -or_seed $route_seed -verbose 1
  } message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error $message
  }
  set bridged 0
  foreach {line count} [regexp -all -inline {Found (\d+) antenna violations} $log] {
    incr bridged $count
  }
  puts "metal eco: the router's own check found $bridged antenna faults"
}

# Note every cell and every wire of the routed level
set cells_before [cell_state]
set wires_before {}
foreach net [$block getNets] {
  dict set wires_before [$net getName] [wire_shapes $net]
}
puts "metal eco: [dict size $cells_before] cells and [dict size $wires_before] nets noted"

# Read the change file
# Each line names an instance, its pin, the net that the pin leaves and the
# net that it joins, with - for none.
set changes {}
set faults {}
set file [open $::env(FLOW_CHANGE)]
set number 0
foreach line [split [read $file] \n] {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {[llength $words] == 0} {
    continue
  }
  if {[llength $words] != 4} {
    lappend faults "line $number: [llength $words] words, not INSTANCE PIN LEAVES_NET JOINS_NET"
    continue
  }
  lassign $words inst_name pin_name leaves joins

  # Take @INSTANCE/PIN as the net that the pin is on in the release
  # Net names that the repairs give change with each layout, and a pin
  # names the same net in every layout of the same design.
  set unresolved 0
  foreach side {leaves joins} {
    set word [set $side]
    if {![string match @* $word]} {
      continue
    }
    set slash [string last / $word]
    set named [find_named Inst [string range $word 1 [expr {$slash - 1}]]]
    set named_pin [expr {$named eq "NULL" ? "NULL" : [$named findITerm [string range $word [expr {$slash + 1}] end]]}]
    if {$slash < 0 || $named_pin eq "NULL" || [$named_pin getNet] eq "NULL"} {
      lappend faults "line $number: $word names no pin on a net"
      set unresolved 1
      continue
    }
    set $side [[$named_pin getNet] getName]
  }
  if {$unresolved} {
    continue
  }
  set inst [find_named Inst $inst_name]
  if {$inst eq "NULL"} {
    lappend faults "line $number: no instance $inst_name"
    continue
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
    lappend faults "line $number: [$inst getName] has no signal pin $pin_name ([[$inst getMaster] getName])"
    continue
  }
  set pin "[$inst getName]/$pin_name"
  if {[lsearch -exact -index 0 $changes $pin] >= 0} {
    lappend faults "line $number: $pin changes twice"
    continue
  }
  set net [$iterm getNet]
  set now [expr {$net eq "NULL" ? "-" : [$net getName]}]
  set leaving [expr {$leaves eq "-" ? "NULL" : [find_named Net $leaves]}]
  if {$leaving ne $net} {
    lappend faults "line $number: $pin is on $now, not on $leaves"
    continue
  }
  if {$joins eq "-" && [$iterm isInputSignal]} {
    lappend faults "line $number: input $pin would be left open"
    continue
  }
  lappend changes [list $pin $iterm $leaves $joins]
}
close $file
if {[llength $faults]} {
  error "metal eco: the change file has [llength $faults] faults:\n  [join $faults "\n  "]"
}
if {[llength $changes] == 0} {
  error "metal eco: $::env(FLOW_CHANGE) changes no pin"
}
puts "metal eco: [llength $changes] pins to change"

# Keep tracks for the detailed router, as the global route did
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Move each pin to its new net
# The spare cells are dont_touch, which odb enforces on their pins, so each
# instance is freed for its edit and held again after it.
global_route -start_incremental
set touched {}
set created {}
set used {}
foreach change $changes {
  lassign $change pin iterm leaves joins
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  if {$joins ne "-"} {
    set net [find_named Net $joins]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $joins]
      lappend created $joins
    }
    $iterm connect $net
    dict set touched [$net getName] $net
  }
  $inst setDoNotTouch $held
  dict set used [$inst getName] [[$inst getMaster] getName]
  puts "metal eco: $pin leaves $leaves and joins $joins"
}

# Check the drivers of each touched net
# A net that lost all its pins goes, and any other needs exactly one driver.
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers + $loads == 0} {
    puts "metal eco: $name has no pin left and is removed"
    dict unset touched $name
    odb::dbNet_destroy $net
    continue
  }
  if {$drivers != 1} {
    lappend faults "$name has $drivers drivers"
  }
  if {$loads == 0} {
    puts "metal eco: note: $name now drives nothing"
  }
}
if {[llength $faults]} {
  error "metal eco: the change leaves badly driven nets:\n  [join $faults "\n  "]"
}

# Count the cells that the change puts to use
set spares [lmap {name master} $used {
  if {![string match spare_* $name] || [regexp {^sg13g2_tie} $master]} continue
  set name
}]
set others [lmap {name master} $used {
  if {[string match spare_* $name]} continue
  set name
}]
puts "metal eco: [llength $spares] spare cells used ([join $spares {, }]), [llength $others] other cells rewired,\
  [llength $created] nets created"

# Route the touched nets again
set length_before 0.0
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  set length_before [expr {$length_before + [wire_length $net]}]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "metal eco: [dict size $touched] nets lose their wires: [join [dict keys $touched] {, }]"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
route_details
check_cells "detailed route"

# Find the nets with antenna faults among those that the route touched
proc antenna_faults {} {
  global block touched wires_before
  set total [check_antennas -report_file $::reports/antennas.rpt]
  set faulty {}
  if {$total > 0} {
    set candidates [dict keys $touched]
    foreach net [$block getNets] {
      set name [$net getName]
      if {![dict exists $touched $name] && [dict exists $wires_before $name] \
        && [dict get $wires_before $name] ne [wire_shapes $net]} {
        lappend candidates $name
      }
    }
    foreach name $candidates {
      if {[check_antennas -net $name] > 0} {
        lappend faulty $name
      }
    }
    if {[llength $faulty] == 0} {
      error "metal eco: $total antenna faults on nets that the change did not touch, read $::reports/antennas.rpt"
    }
  }
  return $faulty
}

# Mend antennas with jumpers, then with the clusters' spare diodes
# The router's repair adds diodes, which changes the base layers, so only
# its bridges serve here, and a spare diode is joined by metal alone.
set faulty [antenna_faults]
puts "metal eco: [llength $faulty] nets with antenna faults after the route"
set jumper_nets {}
set diode_nets {}
if {[llength $faulty]} {
  set jumper_nets $faulty
  repair_antennas $antenna_cell -jumper_only -ratio_margin $antenna_margin
  check_cells "jumper repair"
  route_details
  check_cells "detailed route after the jumpers"
  set faulty [antenna_faults]
  puts "metal eco: [llength $faulty] nets with antenna faults after the jumpers"
}
if {[llength $faulty]} {
  # Take the free spare diode nearest to a gate of each faulty net
  set free {}
  foreach inst [$block getInsts] {
    if {[string match spare_*_diode* [$inst getName]] && [[$inst findITerm A] getNet] eq "NULL"} {
      lappend free $inst
    }
  }
  global_route -start_incremental
  foreach name $faulty {
    set net [$block findNet $name]
    set best ""
    foreach diode $free {
      set box [$diode getBBox]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set gate [[$iterm getInst] getBBox]
        set distance [expr {abs([$box xCenter] - [$gate xCenter]) + abs([$box yCenter] - [$gate yCenter])}]
        if {$best eq "" || $distance < [lindex $best 1]} {
          set best [list $diode $distance]
        }
      }
    }
    if {$best eq ""} {
      error "metal eco: no free spare diode left for $name"
    }
    lassign $best diode distance
    set free [lsearch -all -inline -not -exact $free $diode]
    $diode setDoNotTouch 0
    [$diode findITerm A] connect $net
    $diode setDoNotTouch 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched $name $net
    lappend diode_nets $name
    lappend spares [$diode getName]
    puts [format "metal eco: %s joins %s, %.1f um from its gate" [$diode getName] $name [microns $distance]]
  }
  global_route -end_incremental -congestion_report_file $reports/congestion.rpt
  route_details
  check_cells "detailed route after the diodes"
  set faulty [antenna_faults]
}
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/antennas.rpt]
puts "metal eco: $violations router violations, $antennas antenna violations"
if {[llength $faulty] || $antennas > 0} {
  error "metal eco: antenna faults left on [join $faulty {, }], read $reports/antennas.rpt"
}
if {$violations > 0} {
  error "metal eco: $violations router violations left, read $reports/drc.rpt"
}

# Report the antenna readings of the touched nets
# Each ratio of the verbose report is weighed against the limit on the line
# after it, and a net's worst share of its limit is given.
set worst_share 0.0
foreach name [dict keys $touched] {
  utl::redirectStringBegin
  check_antennas -verbose -net $name
  set text [utl::redirectStringEnd]
  set share 0.0
  set ratio ""
  foreach line [split $text \n] {
    if {[regexp {area ratio:\s+([0-9.]+)} $line -> value]} {
      set ratio $value
    } elseif {[regexp {Required ratio:\s+([0-9.]+)} $line -> limit] && $ratio ne ""} {
      if {$limit > 0} {
        set share [expr {max($share, 100.0 * $ratio / $limit)}]
      }
      set ratio ""
    }
  }
  puts [format "metal eco: antenna %s at %.1f%% of its limit" $name $share]
  set worst_share [expr {max($worst_share, $share)}]
}
puts [format "metal eco: antennas: %d nets mended by jumpers, %d by spare diodes, worst touched net at %.1f%% of its limit" \
  [llength $jumper_nets] [llength $diode_nets] $worst_share]

# Compare every wire with its start
set length_after 0.0
foreach name [dict keys $touched] {
  set length_after [expr {$length_after + [wire_length [dict get $touched $name]]}]
}
set moved {}
set moved_clocks 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $touched $name]} {
    continue
  }
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_shapes $net]} {
    lappend moved $name
    if {[$net getSigType] eq "CLOCK"} {
      incr moved_clocks
    }
  }
}
puts [format "metal eco: %d nets rerouted, %.1f um of wire before and %.1f um after, %.1f um added" \
  [dict size $touched] $length_before $length_after [expr {$length_after - $length_before}]]
puts "metal eco: [llength $moved] other nets had their wires changed by the router, $moved_clocks of them clock nets\
  [expr {[llength $moved] ? "([join [lrange $moved 0 9] {, }][expr {[llength $moved] > 10 ? ", ..." : ""}])" : ""}]"

# Write the database and its views before extraction, which drops the
# router's patches
write_db $::env(FLOW_OUT)
write_def $out.def
write_verilog -remove_cells $fill_cells $out.v

# Libraries of one corner, as the setup reads them
proc corner_libraries {corner} {
  global kit cell_corners sram_corners sram_masters block_masters
  set files [list $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib]
  foreach sram $sram_masters {
    lappend files $kit/libs.ref/sg13g2_sram/lib/${sram}_[dict get $sram_corners $corner].lib
  }
  foreach block_master $block_masters {
    lappend files $::env(FLOW_VIEWS)/${block_master}_$corner.lib
  }
  return $files
}

# Time each mode on the extracted wires at both corners
# The functional mode takes the session's scenes and the shift mode scenes
# of its own. Each mode's constraints are read once the wires are in place,
# because the port budgets count from the mean clock arrival, and the wires
# are read again behind them, as the hand-off constraints are written.
read_extracted_parasitics $flow_corners $reports eco
set pins {}
foreach change $changes {
  lappend pins [lindex $change 0]
}
foreach name $diode_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[string match spare_*_diode* [[$iterm getInst] getName]]} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set failures {}
foreach mode {func shift} {
  set_mode $mode
  set scenes {}
  foreach corner $flow_corners {
    if {$mode eq "func"} {
      lappend scenes $corner
    } else {
      read_spef -name ${mode}_$corner $reports/eco_$corner.spef
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner] -spef ${mode}_$corner
      lappend scenes ${mode}_$corner
    }
  }
  read_sdc constraints/${level}${grade_suffix}_$mode.sdc
  set_propagated_clock [all_clocks]
  foreach corner $flow_corners {
    if {$mode eq "func"} {
      read_spef -corner $corner $reports/eco_$corner.spef
    } else {
      read_spef -name ${mode}_$corner $reports/eco_$corner.spef
    }
  }

  # Worst slack at each corner
  foreach corner $flow_corners scene_name $scenes {
    set scene [lindex [get_scenes $scene_name] 0]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    puts [format "metal eco: %s mode at the %s corner: setup %.3f ns, hold %.3f ns" $mode $corner $setup $hold]
    if {$setup < 0 || $hold < 0} {
      lappend failures [format "%s mode at the %s corner: setup %.3f ns, hold %.3f ns" $mode $corner $setup $hold]
    }
  }

  # Slack of the paths through each changed pin
  report_checks -path_delay max -through [get_pins $pins] -scenes $scenes -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/timing_${mode}_setup.rpt
  report_checks -path_delay min -through [get_pins $pins] -scenes $scenes -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/timing_${mode}_hold.rpt
  foreach pin $pins {
    set slacks {}
    foreach side {max min} {
      set paths [find_timing_paths -through [get_pins $pin] -path_delay $side -scenes $scenes -group_path_count 1]
      set worst ""
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend slacks [expr {$worst eq "" ? "unconstrained" : [format "%.3f ns" $worst]}]
    }
    puts "metal eco: $mode mode through $pin: setup [lindex $slacks 0], hold [lindex $slacks 1]"
  }
}

# Count the slew, capacitance and fanout faults of both modes
set electrical [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
  fanout [sta::max_fanout_violation_count]]
puts "metal eco: [join $electrical { }] faults"
foreach {limit count} $electrical {
  if {$count > 0} {
    lappend failures "$count $limit faults"
  }
}
foreach corner $flow_corners {
  file delete $reports/eco_$corner.spef
}

puts "metal eco: done in [expr {[clock seconds] - $started}] s"
if {[llength $failures]} {
  file delete $::env(FLOW_OUT) $out.def $out.v
  error "metal eco: timing fails, mend the paths with spare buffers or inverters in the change file:\n  [join $failures "\n  "]"
}
