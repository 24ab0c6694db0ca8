# Top macros

source flow/setup.tcl

# Find the tiles and the SRAMs by master, each SRAM under its wrapper's name
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $block_masters} {
    lappend tiles [$inst getName]
  } elseif {$master in $sram_masters} {
    dict set srams [lindex [split [$inst getName] .] 0] $inst
  }
}
set tiles [lsort -dictionary $tiles]

# Keep macros on the site and row grid
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
proc snap {value step origin} {
  return [expr {$origin + int(floor(($value - $origin) / double($step))) * $step}]
}
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Stand the tiles in one row along the north edge, ports facing south
set master [[$block findInst [lindex $tiles 0]] getMaster]
set channel [expr {round($tile_channel * $dbu)}]
set row_width [expr {[llength $tiles] * [$master getWidth] + ([llength $tiles] - 1) * $channel}]
set x [snap [expr {[$core xCenter] - $row_width / 2}] [$site getWidth] [$core xMin]]
set y [snap [expr {[$core yMax] - [$master getHeight]}] [$site getHeight] [$core yMin]]
foreach name $tiles {
  place_macro -macro_name $name -location [list [microns $x] [microns $y]] -orientation R0 -exact
  puts [format "macros: %-16s R0 at %.2f %.2f um" $name [microns $x] [microns $y]]
  set x [snap [expr {$x + [$master getWidth] + $channel}] [$site getWidth] [$core xMin]]
}

# Place a tier of SRAMs from west to east, pins facing north
proc place_tier {wrappers y gap} {
  global srams core site
  set width 0
  foreach wrapper $wrappers {
    incr width [[[dict get $srams $wrapper] getMaster] getWidth]
  }
  set x [expr {[$core xCenter] - ($width + ([llength $wrappers] - 1) * $gap) / 2}]
  foreach wrapper $wrappers {
    set inst [dict get $srams $wrapper]
    set x [snap $x [$site getWidth] [$core xMin]]
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation MX -exact
    puts [format "macros: %-16s MX at %.2f %.2f um" [$inst getName] [microns $x] [microns $y]]
    set x [expr {$x + [[$inst getMaster] getWidth] + $gap}]
  }
}

# Spread the first tier along the south edge, the second tier above it
set width 0
set height 0
foreach wrapper $first_tier {
  set master [[dict get $srams $wrapper] getMaster]
  incr width [$master getWidth]
  set height [expr {max($height, [$master getHeight])}]
}
set gap [expr {([$core dx] - $width) / ([llength $first_tier] + 1)}]
place_tier $first_tier [$core yMin] $gap
set y [snap [expr {[$core yMin] + $height + round($tier_gap * $dbu) + [$site getHeight] - 1}] [$site getHeight] [$core yMin]]
place_tier $second_tier $y $gap

# Keep the rows clear of the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $::env(FLOW_OUT)
