# Spare cells

source flow/setup.tcl
source flow/scan.tcl
source flow/spare_plan.tcl

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Find the sample clock, the scan enable and the sample domain's reset
# The reset is the one that most of the clock's registers take. Registers
# without a reset have their pin on a tie cell, which does not count.
set clock_net [[$block findBTerm clk_sample] getNet]
set scan_enable [$block findNet scan_en]
set resets {}
foreach inst [$block getInsts] {
  set reset [$inst findITerm RESET_B]
  set clock [$inst findITerm CLK]
  if {$reset eq "NULL" || $clock eq "NULL" || [$reset getNet] eq "NULL"} {
    continue
  }
  if {![string match sg13g2_*df* [[$inst getMaster] getName]] || [clock_port $clock] ne "clk_sample"} {
    continue
  }
  lassign [source_of $reset] kind source
  if {$kind eq "cell" && [string match sg13g2_tie* [[$source getMaster] getName]]} {
    continue
  }
  dict incr resets [[$reset getNet] getName]
}
set reset_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $resets] 0]]
puts "spares: clock [$clock_net getName], reset [$reset_net getName], scan enable [$scan_enable getName]"

# Lay out the grid over the level's own logic
set region [spare_region]
lassign $region region_x0 region_y0 region_x1 region_y1
lassign [spare_grid [expr {$region_x1 - $region_x0}] [expr {$region_y1 - $region_y0}] $spare_pitch] columns rows
puts [format "spares: region %.2f %.2f to %.2f %.2f um, %d x %d clusters, pitch %.1f x %.1f um" \
  {*}$region $columns $rows [expr {($region_x1 - $region_x0) / $columns}] [expr {($region_y1 - $region_y0) / $rows}]]

# Keep clusters out of the macros and their halos
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
      [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
  }
}

# Stack a cluster's cells in a few rows around a point
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
proc lay_out {insts x y} {
  global row_height site_width dbu block
  set width 0.0
  foreach inst $insts {
    set width [expr {$width + [microns [[$inst getMaster] getWidth]]}]
  }
  set lines 3
  set line_width [expr {$width / $lines + 2.0}]
  set height [expr {$lines * $row_height}]
  set core [$block getCoreArea]
  set left [expr {$x - $line_width / 2}]
  set bottom [expr {$y - $height / 2}]
  set cursor $left
  set line 0
  foreach inst $insts {
    set cell_width [microns [[$inst getMaster] getWidth]]
    if {$cursor + $cell_width > $left + $line_width && $cursor > $left} {
      set cursor $left
      incr line
    }
    set cell_x [expr {round($cursor / $site_width) * $site_width}]
    set cell_y [expr {$bottom + $line * $row_height}]
    set cell_y [expr {[microns [$core yMin]] + round(($cell_y - [microns [$core yMin]]) / $row_height) * $row_height}]
    $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round($cell_y * $dbu)}]
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + $cell_width}]
  }
}

# Move a point out of any keep-out, north or south within its grid cell
proc clear_point {x y cell_box} {
  global keep_outs row_height
  lassign $cell_box cell_x0 cell_y0 cell_x1 cell_y1
  set clearance [expr {2 * $row_height}]
  foreach box $keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $clearance && $x < $x1 + $clearance && $y > $y0 - $clearance && $y < $y1 + $clearance} {
      if {$y1 + $clearance < $cell_y1 - $clearance} {
        set y [expr {$y1 + $clearance}]
      } elseif {$y0 - $clearance > $cell_y0 + $clearance} {
        set y [expr {$y0 - $clearance}]
      } else {
        error "spares: grid cell at [format %.1f $x] [format %.1f $y] um has no room outside the macros"
      }
    }
  }
  return [list $x $y]
}

# Create the quarters' clock gates, each with its enable register
# The register resets low and takes a low tie, so the gate stays closed in
# the functional mode and opens only with scan_en. An ECO opens a quarter by
# moving the register's D pin to its high tie. The nets take names of their
# own, because a netlist cannot give a net and a cell the same name.
set quarter_clocks {}
set quarter_points {}
for {set quarter 0} {$quarter < 4} {incr quarter} {
  set insts {}
  foreach {name master} [spare_quarter_cells] {
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_quarter${quarter}_$name]
    dict set insts $name $inst
  }
  set gated [odb::dbNet_create $block spare_quarter${quarter}_clock]
  set enable [odb::dbNet_create $block spare_quarter${quarter}_enable]
  set low [odb::dbNet_create $block spare_quarter${quarter}_low]
  set high [odb::dbNet_create $block spare_quarter${quarter}_high]
  [[dict get $insts tielo] findITerm L_LO] connect $low
  [[dict get $insts tiehi] findITerm L_HI] connect $high
  set register [dict get $insts register]
  [$register findITerm CLK] connect $clock_net
  [$register findITerm D] connect $low
  [$register findITerm RESET_B] connect $reset_net
  [$register findITerm SCE] connect $scan_enable
  [$register findITerm Q] connect $enable
  set gate [dict get $insts gate]
  [$gate findITerm CLK] connect $clock_net
  [$gate findITerm GATE] connect $enable
  [$gate findITerm SCE] connect $scan_enable
  [$gate findITerm GCLK] connect $gated
  foreach name {tielo tiehi} {
    [dict get $insts $name] setDoNotTouch 1
  }
  dict set quarter_clocks $quarter $gated
  dict set quarter_points $quarter {}
  dict set quarter_insts $quarter [dict values $insts]
}

# Create the clusters, each at the centre of its grid cell
set cluster_cells [spare_cluster_cells $spare_flops]
set clusters 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set cell_box [spare_cell_box $region $columns $rows $row $column]
    lassign $cell_box x0 y0 x1 y1
    lassign [clear_point [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $cell_box] x y
    set stem spare_${row}_${column}
    set insts {}
    foreach {name master} $cluster_cells {
      dict set insts $name [odb::dbInst_create $block [$db findMaster $master] ${stem}_$name]
    }

    # Tie every gate input, three to a low tie net at most eight loads each
    set lows [lmap index {0 1 2} {odb::dbNet_create $block ${stem}_low$index}]
    foreach index {0 1 2} {
      [[dict get $insts tielo$index] findITerm L_LO] connect [lindex $lows $index]
    }
    set high [odb::dbNet_create $block ${stem}_high]
    [[dict get $insts tiehi0] findITerm L_HI] connect $high
    set tied 0
    foreach {name master} $cluster_cells {
      if {![regexp {^(nand|nor|inv|mux|xnor|aoi|oai|buf)} $name]} {
        continue
      }
      set inst [dict get $insts $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
          $iterm connect [lindex $lows [expr {$tied / 8}]]
          incr tied
        }
      }
      $inst setDoNotTouch 1
    }
    foreach name {diode0 diode1 tielo0 tielo1 tielo2 tiehi0} {
      [dict get $insts $name] setDoNotTouch 1
    }

    # Clock the flops from their quarter's gate, reset tied inactive
    set quarter [spare_quarter $x]
    for {set i 0} {$i < $spare_flops} {incr i} {
      set flop [dict get $insts flop$i]
      [$flop findITerm CLK] connect [dict get $quarter_clocks $quarter]
      [$flop findITerm D] connect [lindex $lows [expr {$tied / 8}]]
      incr tied
      [$flop findITerm RESET_B] connect $high
      [$flop findITerm SCE] connect $scan_enable
    }
    if {$tied > 24} {
      error "spares: $tied tied inputs in a cluster, over three ties of eight"
    }
    dict lappend quarter_points $quarter [list $x $y]
    lay_out [dict values $insts] $x $y
    incr clusters
  }
}

# Stand each quarter's gate and register among its clusters
dict for {quarter points} $quarter_points {
  if {[llength $points] == 0} {
    error "spares: quarter $quarter holds no cluster"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set x [expr {$sum_x / [llength $points]}]
  set y [expr {$sum_y / [llength $points]}]
  set nearest [lindex [lsort -real -index 0 [lmap point $points {
    list [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}] {*}$point
  }]] 0]
  lassign $nearest distance x y
  lay_out [dict get $quarter_insts $quarter] [expr {$x + 30.0}] $y
  puts [format "spares: quarter %d gate at %.1f %.1f um, %d clusters" $quarter [expr {$x + 30.0}] $y [llength $points]]
}

# Join the new cells to the grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set cluster_area [spare_area $cluster_cells]
set quarter_area [spare_area [spare_quarter_cells]]
puts [format "spares: %d clusters of %d cells and %.1f um2, %d flops each, and 4 gates of %.1f um2, %.0f um2 in all" \
  $clusters [expr {[llength $cluster_cells] / 2}] $cluster_area $spare_flops $quarter_area \
  [expr {$clusters * $cluster_area + 4 * $quarter_area}]]

write_db $::env(FLOW_OUT)
