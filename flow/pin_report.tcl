# Pin and grid report

# Keep the thread count of the command line, which setup.tcl would raise.
set threads [ord::thread_count]
source flow/setup.tcl
set_thread_count $threads
set out $::env(FLOW_OUT)
file mkdir $out
set figures [open $out/pins_$level.txt w]
proc report {line} {
  global figures
  puts "pins: $line"
  puts $figures $line
}
proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
report "$level from $::env(FLOW_IN)"

# Report the outline and the core
set die [$block getDieArea]
set core [$block getCoreArea]
report [format "outline %.2f x %.2f um, core from %.2f %.2f to %.2f %.2f um" \
  [microns [$die dx]] [microns [$die dy]] [microns [$core xMin]] [microns [$core yMin]] \
  [microns [$core xMax]] [microns [$core yMax]]]

# Tell a pin's edge from where its shape touches the outline
proc edge_of {box} {
  global die
  if {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  }
  return inside
}

# Measure every signal pin
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [edge_of $box]
      if {$edge in {west east}} {
        set along [microns [$box yCenter]]
      } else {
        set along [microns [$box xCenter]]
      }
      lappend shapes [list $edge [[$box getTechLayer] getName] $along]
    }
  }
  if {[llength $shapes] != 1} {
    error "port [$bterm getName] has [llength $shapes] pin shapes"
  }
  dict set pins [$bterm getName] [lindex $shapes 0]
}

# Group the pins as the pin placement does, and report each group
if {$level eq "cpg_top"} {
  set groups [concat $west_groups $east_groups]
} else {
  set groups $pin_groups
}
set listed {}
foreach {group patterns} $groups {
  set edges {}
  set layers {}
  set positions {}
  set count 0
  foreach name [lsort -dictionary [dict keys $pins]] {
    if {$name in $listed} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      incr matched [string match $pattern $name]
    }
    if {!$matched} {
      continue
    }
    lassign [dict get $pins $name] edge layer along
    lappend listed $name
    lappend edges $edge
    lappend layers $layer
    lappend positions $along
    incr count
  }
  if {$count == 0} {
    error "no port of group $group"
  }
  set positions [lsort -real $positions]
  report [format "group %-10s %3d ports, %s edge, %s, from %.2f to %.2f um" $group $count \
    [join [lsort -unique $edges] /] [join [lsort -unique $layers] /] [lindex $positions 0] [lindex $positions end]]
}
if {[llength $listed] != [dict size $pins]} {
  error "[expr {[dict size $pins] - [llength $listed]}] ports are in no group"
}

# Write every pin for the record
set table [open $out/pins_$level.csv w]
puts $table "port,edge,layer,position_um"
foreach name [lsort -dictionary [dict keys $pins]] {
  puts $table [join [concat [list $name] [dict get $pins $name]] ,]
}
close $table

# Report the supply pins and the straps of each layer by net
# A strap is a shape at least twenty times as long as it is wide, and a core
# strap runs the length of the core. Its pitch is the commonest gap to the
# next strap of the same net, layer and width.
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    error "no supply port $net_name"
  }
  set pin_layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pin_layers [[$box getTechLayer] getName] [expr {min([$box dx], [$box dy])}]
    }
  }
  dict for {layer widths} $pin_layers {
    report [format "supply %s pin %d shapes on %s, %s um wide" $net_name [llength $widths] $layer \
      [join [lmap width [lsort -unique -integer $widths] {format %.2f [microns $width]}] " and "]]
  }
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[$box dx] >= 20 * [$box dy]} {
        set scope [expr {[$box dx] >= [$core dx] * 0.9 ? "core" : "local"}]
        dict lappend straps "$layer horizontal [$box dy] $scope" [$box yCenter]
      } elseif {[$box dy] >= 20 * [$box dx]} {
        set scope [expr {[$box dy] >= [$core dy] * 0.9 ? "core" : "local"}]
        dict lappend straps "$layer vertical [$box dx] $scope" [$box xCenter]
      }
    }
  }
  foreach key [lsort [dict keys $straps]] {
    lassign $key layer direction width scope
    set centers [lsort -unique -integer [dict get $straps $key]]
    set gaps {}
    for {set i 1} {$i < [llength $centers]} {incr i} {
      dict incr gaps [expr {[lindex $centers $i] - [lindex $centers [expr {$i - 1}]]}]
    }
    set pitch 0
    set most 0
    dict for {gap times} $gaps {
      if {$times > $most} {
        set pitch $gap
        set most $times
      }
    }
    report [format "grid %s %-9s %-10s %-5s %3d straps %.2f um wide, pitch %.2f um, first at %.2f um" \
      $net_name $layer $direction $scope [llength $centers] [microns $width] [microns $pitch] [microns [lindex $centers 0]]]
  }
}

# Report the supply pins of the macros inside
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend masters [$master getName] [$inst getOrient]
  }
}
dict for {name orients} $masters {
  set master [$db findMaster $name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set layers {}
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
        incr shapes
      }
    }
    report [format "macro %s, %d placed %s: %s %s, %d shapes on %s" $name [llength $orients] \
      [join [lsort -unique $orients] /] [$mterm getSigType] [$mterm getName] $shapes [join [lsort -unique $layers] /]]
  }
}

# Count the fill cells and any metal fill
set fill_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    dict incr fill_cells [[$inst getMaster] getName]
  }
}
dict for {name count} $fill_cells {
  report "fill $name $count cells"
}
report "fill metal shapes [llength [$block getFills]]"
close $figures
puts "pins: figures in $out/pins_$level.txt, every pin in $out/pins_$level.csv"
