# Top pins

source flow/setup.tcl

# Keep the pins below the tile row
set core [$block getCoreArea]
set south [expr {[$core yMin] / double($dbu)}]
set north [expr {[$core yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $block_masters} {
    set north [expr {min($north, [[$inst getBBox] yMin] / double($dbu) - $macro_halo)}]
  }
}

# Give each group its stretch of its edge, from south to north
# Each group is centred in its stretch, two tracks a pin, so that the pin map
# follows from the die and the port list alone and is the same at both grades.
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
set placed {}
set track 0.42
set pitch [expr {2 * $track}]
foreach {edge x groups} [list west 0.36 $west_groups east [expr {$die_width - 0.36}] $east_groups] {
  set members {}
  set total 0
  foreach {group patterns} $groups {
    set names {}
    foreach pattern $patterns {
      foreach name $ports {
        if {[string match $pattern $name] && $name ni $names} {
          lappend names $name
        }
      }
    }
    dict set members $group $names
    incr total [llength $names]
    lappend placed {*}$names
  }
  set group_gap 10.0
  set length [expr {$north - $south - $group_gap * ([dict size $members] - 1)}]
  set start $south
  foreach {group names} $members {
    set stretch [expr {$length * [llength $names] / double($total)}]
    set span [expr {([llength $names] - 1) * $pitch}]
    set first [expr {round(($start + ($stretch - $span) / 2.0) / $track) * $track}]
    set y $first
    foreach name $names {
      place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $x $y] -pin_size {0.72 0.2}
      set y [expr {$y + $pitch}]
    }
    puts [format "pins: %-4s %-8s %3d ports from y %.2f to %.2f um, in a stretch from %.1f to %.1f um" \
      $edge $group [llength $names] $first [expr {$first + $span}] $start [expr {$start + $stretch}]]
    set start [expr {$start + $stretch + $group_gap}]
  }
}
foreach name $ports {
  if {[llength [lsearch -all -exact $placed $name]] != 1} {
    error "port $name is in [llength [lsearch -all -exact $placed $name]] pin groups"
  }
}

write_db $::env(FLOW_OUT)
