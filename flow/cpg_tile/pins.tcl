# Tile pins

source flow/setup.tcl

# Sort the ports into their groups
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
set members {}
foreach {group patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach name $ports {
      if {[string match $pattern $name] && $name ni $names} {
        lappend names $name
      }
    }
  }
  dict set members $group $names
}
foreach name $ports {
  set found 0
  foreach {group names} $members {
    incr found [expr {$name in $names}]
  }
  if {$found != 1} {
    error "port $name is in $found pin groups"
  }
}

# Give each group its stretch of the south edge, in order
set core [$block getCoreArea]
set west [expr {[$core xMin] / double($dbu)}]
set east [expr {[$core xMax] / double($dbu)}]
set group_gap 4.0
set length [expr {$east - $west - $group_gap * ([dict size $members] - 1)}]
set start $west
foreach {group names} $members {
  set stretch [expr {$length * [llength $names] / double([llength $ports])}]
  set end [expr {$start + $stretch}]
  set_io_pin_constraint -pin_names $names -region [format "bottom:%.2f-%.2f" $start $end]
  set_io_pin_constraint -pin_names $names -group -order
  puts [format "pins: %-11s %3d ports from x %.1f to %.1f um" $group [llength $names] $start $end]
  set start [expr {$end + $group_gap}]
}

place_pins -hor_layers Metal3 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks

write_db $::env(FLOW_OUT)
