# Cells added over synthesis

set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
source flow/$level/settings.tcl
file mkdir $out
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage [file rootname [file tail $::env(FLOW_IN)]]
puts "repair classes: $level $stage from $::env(FLOW_IN)"

# Stop with a message
proc stop {message} {
  global level stage
  puts "repair classes: $level $stage: $message"
  exit 1
}

# List the cells with their masters and areas in um2
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set cells [$inst getName] [list [$master getName] [expr {[$master getArea] / double($dbu) / $dbu}] \
    [$master isFiller] [$master isBlock]]
}

# Keep the synthesized cells with their scan flops as the baseline
# The floorplan records the same area as planned_cell_area, so a baseline
# that differs from it is not the netlist that the utilization counts from.
if {![info exists ::env(FLOW_BASE)]} {
  set area 0.0
  foreach {name cell} $cells {
    if {![lindex $cell 3]} {
      set area [expr {$area + [lindex $cell 1]}]
    }
  }
  set planned [odb::dbDoubleProperty_find $block planned_cell_area]
  if {$planned eq "NULL" || $planned eq ""} {
    stop "the database records no planned_cell_area"
  }
  if {abs($area - [$planned getValue]) > 1.0} {
    stop [format "%.1f um2 of cells against a planned_cell_area of %.1f um2" $area [$planned getValue]]
  }
  set list_file $out/${level}_$stage.tsv
  set file [open $list_file w]
  foreach {name cell} $cells {
    puts $file [join [list $name {*}$cell] \t]
  }
  close $file
  puts [format "repair classes: %s: %d cells of %.1f um2 besides the macros, listed in %s" \
    $level [dict size $cells] $area $list_file]
  exit 0
}

# Read the baseline
set base {}
set base_area 0.0
set file [open $::env(FLOW_BASE)]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name master area filler macro
  dict set base $name [list $master $area]
  if {!$macro} {
    set base_area [expr {$base_area + $area}]
  }
}
close $file
if {[dict size $base] == 0} {
  stop "no cells in $::env(FLOW_BASE)"
}

# Name the classes of added cells by the names that the flow gives them,
# first match wins. Tie cells take the name of a load, and the router's
# diodes that of a pin, so both are known by their master instead.
set classes {
  "port buffers"                {^(input|output)\d+$|_port_buffer\d*$}
  "hold buffers"                {^hold\d+$}
  "timing rebuffering"          {^(rebuffer|split)\d+$}
  "fanout repair"               {^fanout\d+$}
  "capacitance repair"          {^max_cap\d+$}
  "slew repair"                 {^load_slew\d+$}
  "wire length repair"          {^max_length\d+$}
  "gates remapped by repair"    {^remap\d+$}
  "clock tree buffers"          {^clkbuf_|^clkload\d+$|_root_buffer$|_clock_buffer$}
  "wide-net tree buffers"       {_tree_[0-9_]+_buffer$}
  "scan output cells"           {^scan_out_\d+_(gate|buffer)$}
}
set labels [concat [dict keys $classes] {"antenna cells" "tie cells"}]
foreach label $labels {
  dict set count $label 0
  dict set added $label 0.0
}

# Class the added cells, and find those removed and resized
set unmatched {}
set fill 0
set trees {}
set tree_area {}
foreach {name cell} $cells {
  lassign $cell master area filler macro
  if {[dict exists $base $name]} {
    continue
  }
  if {$filler} {
    incr fill
    continue
  }
  set label ""
  if {$master eq $antenna_cell} {
    set label "antenna cells"
  } elseif {[string match sg13g2_tie* $master]} {
    set label "tie cells"
  } else {
    foreach {class pattern} $classes {
      if {[regexp $pattern $name]} {
        set label $class
        break
      }
    }
  }
  if {$label eq ""} {
    lappend unmatched "$name ($master)"
    continue
  }
  if {[regexp {^(.*)_tree_[0-9_]+_buffer$} $name -> net]} {
    dict incr trees $net
    dict set tree_area $net [expr {([dict exists $tree_area $net] ? [dict get $tree_area $net] : 0.0) + $area}]
  }
  dict incr count $label
  dict set added $label [expr {[dict get $added $label] + $area}]
}
set removed 0
set removed_area 0.0
set resized 0
set resized_area 0.0
foreach {name cell} $base {
  lassign $cell master area
  if {![dict exists $cells $name]} {
    incr removed
    set removed_area [expr {$removed_area - $area}]
  } elseif {[lindex [dict get $cells $name] 0] ne $master} {
    incr resized
    set resized_area [expr {$resized_area + [lindex [dict get $cells $name] 1] - $area}]
  }
}

# Stop on an added cell of no class
if {[llength $unmatched] > 0} {
  foreach entry $unmatched {
    puts "repair classes: $level $stage: no class for $entry"
  }
  stop "[llength $unmatched] added cells match no class"
}

# Add the stage to the level's table
set total [expr {[tcl::mathop::+ {*}[dict values $added]] + $removed_area + $resized_area}]
set table $out/${level}_repair_classes.txt
set file [open $table a]
puts $file [format "%s, %s: %s against the synthesized cells with scan flops, %.1f um2 in %s" \
  $level $stage $::env(FLOW_IN) $base_area $::env(FLOW_BASE)]
puts $file ""
puts $file [format "%-30s %7s %11s" class cells um2]
foreach label $labels {
  puts $file [format "%-30s %7d %11.1f" $label [dict get $count $label] [dict get $added $label]]
}
puts $file [format "%-30s %7d %11.1f" "removed" $removed $removed_area]
puts $file [format "%-30s %7d %+11.1f" "resized" $resized $resized_area]
puts $file [format "%-30s %7s %11.1f  (%.1f%% of %.1f um2)" "total added" "" $total [expr {100.0 * $total / $base_area}] $base_area]
puts $file [format "%-30s %7d" "fill cells, not counted" $fill]

# Name the nets of the wide-net trees, and mark those that carry a constant
# Tie repair gives a tree's top buffers tie cells of their own, so the tie
# is found at a buffer's input.
set constant {}
foreach {name cell} $cells {
  if {![regexp {^(.*)_tree_[0-9_]+_buffer$} $name -> net] || [dict exists $base $name]} {
    continue
  }
  set input [[[$block findInst $name] findITerm A] getNet]
  if {$input eq "NULL"} {
    continue
  }
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      dict set constant $net 1
    }
  }
}
foreach {net buffers} $trees {
  puts $file [format "  tree of %s: %d buffers, %.1f um2%s" $net $buffers [dict get $tree_area $net] \
    [expr {[dict exists $constant $net] ? ", fed by tie cells" : ""}]]
}
puts $file ""
close $file
puts [format "repair classes: %s %s: %.1f um2 added, %.1f%% over synthesis, in %s" \
  $level $stage $total [expr {100.0 * $total / $base_area}] $table]
