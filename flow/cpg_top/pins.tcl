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
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
set placed {}
foreach {edge groups} [list left $west_groups right $east_groups] {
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
    set end [expr {$start + $stretch}]
    set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $edge $start $end]
    set_io_pin_constraint -pin_names $names -group -order
    puts [format "pins: %-6s %-8s %3d ports from y %.1f to %.1f um" $edge $group [llength $names] $start $end]
    set start [expr {$end + $group_gap}]
  }
}
foreach name $ports {
  if {[llength [lsearch -all -exact $placed $name]] != 1} {
    error "port $name is in [llength [lsearch -all -exact $placed $name]] pin groups"
  }
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

write_db $::env(FLOW_OUT)
