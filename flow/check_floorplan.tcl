# Floorplan and scan check

source flow/setup.tcl
source flow/scan.tcl
source flow/spare_plan.tcl

# Targets of the specification
set targets [dict create \
  cpg_tile {
    utilization 0.60
    top_layer Metal4
    supply_layer Metal5
    edges {bottom {par_* epoch_* clk_sample rst_sample_n slip_free* pair_enabled* truth_* nav_* psum_* scan_* test_mode}}
    order {par_* epoch_* truth_* nav_* psum_* scan_*}
    chains {clk_sample 8}
  } \
  cpg_top {
    utilization 0.62
    top_layer Metal5
    supply_layer TopMetal2
    edges {
      left {s_axis_* m_axis_* epoch_pulse clk_fabric rst_fabric_n rst_sample_n scan_* test_mode}
      right {dac_* clk_sample}
    }
    chains {clk_sample 7 clk_fabric 1}
    outline_mm2 7.0
    aspect_ratio 2.0
    channel 40.0
    first_tier {u_slip_queue u_geo_queue_a u_geo_queue_b u_diff_table}
    second_tier {u_nav_buffer_a u_nav_buffer_b}
    tier_gap 100.0
  }]
set target [dict get $targets $level]
# The specification bounds a chain at 600 flops, and at 610 in the
# twelve-pair derivative, whose tiles keep eight chains for a third pair.
set chain_limit_target [dict get {"" 600 g175 600 p3 610} $grade]
set placed_ceiling 0.70

set passed 0
set failed 0
proc check {ok message} {
  global passed failed
  if {$ok} {
    puts "pass: $message"
    incr passed
  } else {
    puts "FAIL: $message"
    incr failed
  }
}
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc overlaps {box area} {
  lassign $area x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

# Flow settings against the targets
check [expr {abs($utilization - [dict get $target utilization]) < 1e-6}] \
  "utilization setting [expr {$utilization * 100}]% is the target's [expr {[dict get $target utilization] * 100}]%"
check [expr {[lindex $signal_layers 1] eq [dict get $target top_layer]}] \
  "signal layers [join $signal_layers -] end on [dict get $target top_layer]"
check [expr {$chain_limit <= $chain_limit_target}] "chain limit setting $chain_limit is at most $chain_limit_target"
set chain_settings {}
foreach {domain chains} $scan_domains {
  dict set chain_settings $domain [llength $chains]
}
check [expr {$chain_settings eq [dict get $target chains]}] "scan chains by clock: $chain_settings"
if {[dict exists $target first_tier]} {
  check [expr {$first_tier eq [dict get $target first_tier] && $second_tier eq [dict get $target second_tier]}] \
    "SRAM tiers from west to east: $first_tier, then $second_tier"
}

# Utilization, cells and macros over the core
set core [$block getCoreArea]
set die [$block getDieArea]
set cell_area 0.0
set macro_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getArea]}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + [$master getArea]}]
    lappend cells $inst
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set planned [expr {([[odb::dbDoubleProperty_find $block planned_cell_area] getValue] * $dbu * $dbu + $macro_area) / $core_area}]
set placed [expr {($cell_area + $macro_area) / $core_area}]
check [expr {abs($planned - [dict get $target utilization]) <= 0.01}] \
  [format "floorplan utilization %.1f%% within a point of %.0f%%" [expr {$planned * 100}] [expr {[dict get $target utilization] * 100}]]
check [expr {$placed <= $placed_ceiling}] \
  [format "placed utilization %.1f%% at most %.0f%%" [expr {$placed * 100}] [expr {$placed_ceiling * 100}]]

# Outline
if {[dict exists $target outline_mm2]} {
  set outline [expr {[um [$die dx]] * [um [$die dy]] / 1e6}]
  check [expr {$outline < [dict get $target outline_mm2]}] \
    [format "outline %.2f mm2 under %.1f mm2" $outline [dict get $target outline_mm2]]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  check [expr {abs($ratio - [dict get $target aspect_ratio]) <= 0.1 * [dict get $target aspect_ratio]}] \
    [format "outline %.2f to 1, within a tenth of %.0f to 1" $ratio [dict get $target aspect_ratio]]
}

# Pins on their edges, in their order
set edge_of {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set edge inside
  if {[$box yMin] == [$die yMin]} {
    set edge bottom
  } elseif {[$box yMax] == [$die yMax]} {
    set edge top
  } elseif {[$box xMin] == [$die xMin]} {
    set edge left
  } elseif {[$box xMax] == [$die xMax]} {
    set edge right
  }
  dict set edge_of [$bterm getName] [list $edge [$box xCenter] [$box yCenter]]
  foreach shape [[lindex [$bterm getBPins] 0] getBoxes] {
    set layer [[$shape getTechLayer] getRoutingLevel]
    if {$layer > [[[$db getTech] findLayer [dict get $target top_layer]] getRoutingLevel]} {
      check 0 "pin [$bterm getName] lies above [dict get $target top_layer]"
    }
  }
}
foreach {edge patterns} [dict get $target edges] {
  set wrong {}
  set count 0
  foreach name [dict keys $edge_of] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        incr count
        if {[lindex [dict get $edge_of $name] 0] ne $edge} {
          lappend wrong $name
        }
        break
      }
    }
  }
  check [expr {[llength $wrong] == 0}] "$count pins on the $edge edge[expr {[llength $wrong] ? ", not [lrange $wrong 0 4]" : ""}]"
}
set matched 0
foreach {edge patterns} [dict get $target edges] {
  foreach name [dict keys $edge_of] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        incr matched
        break
      }
    }
  }
}
check [expr {$matched == [dict size $edge_of]}] "every one of [dict size $edge_of] pins has an edge"
if {[dict exists $target order]} {
  set previous ""
  set previous_east 0
  foreach pattern [dict get $target order] {
    set xs {}
    foreach name [dict keys $edge_of] {
      if {[string match $pattern $name]} {
        lappend xs [lindex [dict get $edge_of $name] 1]
      }
    }
    set west [tcl::mathfunc::min {*}$xs]
    if {$previous ne ""} {
      check [expr {$previous_east < $west}] "pins $pattern east of pins $previous"
    }
    set previous $pattern
    set previous_east [tcl::mathfunc::max {*}$xs]
  }
}

# Supply pins on the grid's layer
foreach net {VDD VSS} {
  set layers {}
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  check [expr {$layers eq [list [dict get $target supply_layer]]}] "$net pins on [dict get $target supply_layer]"
}

# Routing layers kept in the design
set top_level [[[$db getTech] findLayer [dict get $target top_layer]] getRoutingLevel]
check [expr {[$block getMaxRoutingLayer] == $top_level}] "design routes signals up to routing level $top_level"

# Macros: orientation, rows, halos and channels
if {[llength $macros] > 0} {
  set tiles {}
  set wrapped {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] in $block_masters} {
      lappend tiles [$inst getName]
    } else {
      dict set wrapped [lindex [split [$inst getName] .] 0] $inst
    }
  }
  set tiles [lsort -dictionary $tiles]
  set tile_y {}
  set previous ""
  foreach name $tiles {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    check [expr {[$inst getOrient] eq "R0"}] "$name in R0"
    lappend tile_y [$box yMax]
    if {$previous ne ""} {
      set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      check [expr {$channel > 0 && $channel <= [dict get $target channel]}] \
        [format "channel of %.2f um west of %s, at most %.0f um" $channel $name [dict get $target channel]]
      set plain 1
      foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > [[$previous getBBox] xMax] && [$cell_box xMin] < [$box xMin] && [$cell_box yMax] > [$box yMin]} {
          set plain 0
          break
        }
      }
      check $plain "channel west of $name holds no cells"
    }
    set previous $inst
  }
  check [expr {[llength [lsort -unique $tile_y]] == 1 && [lindex $tile_y 0] == [$core yMax]}] \
    "[llength $tiles] tiles in one row along the north edge"

  set first_y {}
  set first_top 0
  set west 0
  foreach wrapper [dict get $target first_tier] {
    set box [[dict get $wrapped $wrapper] getBBox]
    check [expr {[$box xMin] > $west}] "$wrapper in the first tier east of the one before"
    set west [$box xMax]
    lappend first_y [$box yMin]
    set first_top [expr {max($first_top, [$box yMax])}]
  }
  check [expr {[llength [lsort -unique $first_y]] == 1 && [lindex $first_y 0] == [$core yMin]}] \
    "first SRAM tier along the south edge"
  foreach wrapper [dict get $target second_tier] {
    set inst [dict get $wrapped $wrapper]
    set gap [um [expr {[[$inst getBBox] yMin] - $first_top}]]
    check [expr {$gap >= [dict get $target tier_gap]}] \
      [format "%s %.1f um north of the first tier, at least %.0f um" $wrapper $gap [dict get $target tier_gap]]
  }
  foreach inst $macros {
    if {[[$inst getMaster] getName] ni $sram_masters} {
      continue
    }
    set box [$inst getBBox]
    set north 0
    set south 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[[$iterm getBBox] yCenter] > [$box yCenter]} {
        incr north
      } else {
        incr south
      }
    }
    check [expr {[$inst getOrient] eq "MX" && $south == 0}] "[$inst getName] in MX, all $north pins facing north"
  }

  set halo [expr {round($macro_halo * $dbu)}]
  foreach inst $macros {
    set box [$inst getBBox]
    set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    set intruders 0
    foreach cell $cells {
      if {[overlaps [$cell getBBox] $keep_out]} {
        incr intruders
      }
    }
    set rows 0
    foreach row [$block getRows] {
      if {[overlaps [$row getBBox] $keep_out]} {
        incr rows
      }
    }
    check [expr {$intruders == 0 && $rows == 0}] "[$inst getName] keeps its $macro_halo um halo clear of cells and rows"
  }
}

# Scan chains from scan_in to scan_out
# Repair may have buffered any link, padded it with a delay cell for hold, or
# moved it behind a pair of inverters, so each link is followed through buffers,
# delay cells and inverters of even count, and through the gate that holds each
# scan_out low outside the shift.
proc buffered_loads {net {inverted 0} {depth 0}} {
  set loads {}
  if {$depth > 16} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set output [[$inst findITerm X] getNet]
      set flip 0
    } elseif {[string match sg13g2_inv_* $master]} {
      set output [[$inst findITerm Y] getNet]
      set flip 1
    } elseif {[string match sg13g2_and2_* $master] && [[$iterm getMTerm] getName] eq "A"
        && [source_of [$inst findITerm B]] eq {port scan_en}} {
      set output [[$inst findITerm X] getNet]
      set flip 0
    } else {
      if {!$inverted} {
        lappend loads [list pin $iterm]
      }
      continue
    }
    if {$output ne "NULL"} {
      lappend loads {*}[buffered_loads $output [expr {$inverted ^ $flip}] [expr {$depth + 1}]]
    }
  }
  if {!$inverted} {
    foreach bterm [$net getBTerms] {
      lappend loads [list port $bterm]
    }
  }
  return $loads
}

set domains [scan_flops]
set chained {}
set chain_count {}
set chain_index 0
while {[$block findBTerm "scan_in\[$chain_index\]"] ne "NULL"} {
  set net [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
  set flops {}
  set reaches 0
  for {set step 0} {$step < 100000} {incr step} {
    set next ""
    foreach load [buffered_loads $net] {
      lassign $load kind object
      if {$kind eq "port" && [$object getName] eq "scan_out\[$chain_index\]"} {
        set reaches 1
      } elseif {$kind eq "pin" && [[$object getMTerm] getName] eq "SCD"} {
        set next [$object getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    lappend flops $next
    set net [[$next findITerm Q] getNet]
  }
  if {[llength $flops] > 0} {
    set clocks [lsort -unique [lmap inst $flops {clock_port [$inst findITerm CLK]}]]
    check [expr {[llength $clocks] == 1}] "chain $chain_index of [llength $flops] flops stays on [join $clocks {, }]"
    check [expr {[llength $flops] <= $chain_limit_target}] "chain $chain_index holds at most $chain_limit_target flops"
    check [expr {![first_stage [lindex $flops end] [lindex $clocks 0]]}] "chain $chain_index ends on no first synchronizer stage"
    check $reaches "chain $chain_index ends at scan_out\[$chain_index\]"
    dict incr chain_count [lindex $clocks 0]
    lappend chained {*}$flops
  }
  incr chain_index
}
set expected [dict get $target chains]
check [expr {[lsort -stride 2 $chain_count] eq [lsort -stride 2 $expected]}] "chains by clock $chain_count, as $expected"
set all 0
foreach {domain flops} $domains {
  incr all [llength $flops]
}
check [expr {[llength $chained] == $all && [llength [lsort -unique $chained]] == $all}] \
  "each of $all scan flops in exactly one chain"

# Spare clusters on their grid
# Every grid cell over the level's own logic holds one whole cluster, whose
# flops take the clock of their quarter's gate. That gate's enable comes from
# a register whose D pin is tied low.
set region [spare_region]
lassign $region region_x0 region_y0 region_x1 region_y1
lassign [spare_grid [expr {$region_x1 - $region_x0}] [expr {$region_y1 - $region_y0}] $spare_pitch] columns rows
check [expr {($region_x1 - $region_x0) / $columns <= 200.0 && ($region_y1 - $region_y0) / $rows <= 200.0}] \
  [format "spare grid of %d x %d over %.0f x %.0f um, pitch at most 200 um" $columns $rows \
  [expr {$region_x1 - $region_x0}] [expr {$region_y1 - $region_y0}]]
set expected_cells [spare_cluster_cells $spare_flops]
set found {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_([0-9]+)_([a-z]+[0-9])$} [$inst getName] -> row column cell]} {
    dict lappend found "$row $column" [list $cell $inst]
  }
}
set whole 0
set misplaced {}
set incomplete {}
set clocked_wrong {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    if {![dict exists $found "$row $column"]} {
      lappend incomplete spare_${row}_${column}
      continue
    }
    set cells [dict get $found "$row $column"]
    set names [lsort [lmap entry $cells {lindex $entry 0}]]
    set masters {}
    foreach entry $cells {
      dict set masters [lindex $entry 0] [[[lindex $entry 1] getMaster] getName]
    }
    set ok [expr {$names eq [lsort [dict keys $expected_cells]]}]
    # Flops are free for the tree and repair, which may size them
    foreach {cell master} $expected_cells {
      if {[string match flop* $cell]} {
        regsub {_[0-9]+$} $master {_*} master
      }
      if {$ok && ![string match $master [dict get $masters $cell]]} {
        set ok 0
      }
    }
    if {!$ok} {
      lappend incomplete spare_${row}_${column}
      continue
    }
    lassign [spare_cell_box $region $columns $rows $row $column] x0 y0 x1 y1
    set inside 1
    foreach entry $cells {
      set box [[lindex $entry 1] getBBox]
      set x [um [$box xCenter]]
      set y [um [$box yCenter]]
      if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        set inside 0
      }
    }
    if {!$inside} {
      lappend misplaced spare_${row}_${column}
    }
    set quarter [spare_quarter [expr {($x0 + $x1) / 2}]]
    foreach entry $cells {
      if {![string match flop* [lindex $entry 0]]} {
        continue
      }
      set flop [lindex $entry 1]
      set driver [lindex [source_of [$flop findITerm CLK]] 1]
      set tied [lindex [source_of [$flop findITerm RESET_B]] 1]
      if {$driver eq "" || [$driver getName] ne "spare_quarter${quarter}_gate"
          || $tied eq "" || ![string match sg13g2_tiehi [[$tied getMaster] getName]]} {
        lappend clocked_wrong [$flop getName]
      }
    }
    incr whole
  }
}
check [expr {$whole == $columns * $rows && [llength $incomplete] == 0}] \
  "$whole whole spare clusters of [expr {$columns * $rows}][expr {[llength $incomplete] ? ", missing or incomplete: [lrange $incomplete 0 4]" : ""}]"
check [expr {[dict size $found] == $columns * $rows}] "[dict size $found] spare clusters found, none off the grid"
check [expr {[llength $misplaced] == 0}] \
  "each spare cluster inside its grid cell[expr {[llength $misplaced] ? ", not [lrange $misplaced 0 4]" : ""}]"
check [expr {[llength $clocked_wrong] == 0}] \
  "each spare flop clocked by its quarter's gate, reset tied high[expr {[llength $clocked_wrong] ? ", not [lrange $clocked_wrong 0 4]" : ""}]"
# Follow a reset pin back through buffers and inverters to the cell or port
# that drives it, as far as the top's reset tree, which runs over 16 deep
proc reset_source {iterm} {
  for {set depth 0} {$depth < 128} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list none ""]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return [list cell $driver]
    }
    set iterm [$driver findITerm A]
  }
  return [list none ""]
}
for {set quarter 0} {$quarter < 4} {incr quarter} {
  set gate [$block findInst spare_quarter${quarter}_gate]
  set register [$block findInst spare_quarter${quarter}_register]
  set ok [expr {$gate ne "NULL" && $register ne "NULL"}]
  if {$ok} {
    set enable [lindex [source_of [$gate findITerm GATE]] 1]
    set tie [lindex [source_of [$register findITerm D]] 1]
    lassign [reset_source [$register findITerm RESET_B]] reset_kind reset_source
    set reset_tied [expr {$reset_kind ne "port" && ($reset_kind ne "cell"
      || [string match sg13g2_tie* [[$reset_source getMaster] getName]])}]
    set ok [expr {$enable eq $register && $tie ne "" && [[$tie getMaster] getName] eq "sg13g2_tielo"
      && [lindex [source_of [$gate findITerm SCE]] 1] ne "" && !$reset_tied}]
  }
  check $ok "quarter $quarter gate closed by an enable register with D tied low, on the sample reset"
}

puts "floorplan check: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
