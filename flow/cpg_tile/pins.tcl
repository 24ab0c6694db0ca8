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
# Each group is centred in its stretch, two tracks a pin, so that the pin map
# follows from the die and the port list alone and is the same at both grades.
set core [$block getCoreArea]
set west [expr {[$core xMin] / double($dbu)}]
set east [expr {[$core xMax] / double($dbu)}]
set group_gap 4.0
set track 0.48
set pitch [expr {2 * $track}]
set length [expr {$east - $west - $group_gap * ([dict size $members] - 1)}]
set start $west
foreach {group names} $members {
  set stretch [expr {$length * [llength $names] / double([llength $ports])}]
  set span [expr {([llength $names] - 1) * $pitch}]
  set first [expr {round(($start + ($stretch - $span) / 2.0) / $track) * $track}]
  set x $first
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list $x 0.36] -pin_size {0.2 0.72}
    set x [expr {$x + $pitch}]
  }
  puts [format "pins: %-11s %3d ports from x %.2f to %.2f um, in a stretch from %.1f to %.1f um" \
    $group [llength $names] $first [expr {$first + $span}] $start [expr {$start + $stretch}]]
  set start [expr {$start + $stretch + $group_gap}]
}

write_db $::env(FLOW_OUT)
