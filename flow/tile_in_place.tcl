# Tile hold alone and in place

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set tile $::env(FLOW_TILE)
set reports $::env(FLOW_OUT)
set name ${corner}_$mode

# Pick the speed grade's constraints
set grade_suffix ""
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  set grade_suffix _$::env(FLOW_GRADE)
}
puts "tile in place: $mode mode at the $corner corner, from $tile and $reports/${name}_tile_hold.txt"

# Read the tile alone, as the flat timing reads it in place
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_verilog $tile.v
link_design cpg_tile
read_spef ${tile}_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/cpg_tile${grade_suffix}_$mode.sdc
set_propagated_clock [all_clocks]

# Compare each endpoint's hold slack in place with its slack alone
set file [open $reports/${name}_tile_hold.txt]
set lines [split [string trim [read $file]] \n]
close $file
if {[llength $lines] == 0} {
  puts "tile in place: no endpoints listed"
  exit 1
}
set worst_loss -1e9
set worst ""
set compared 0
foreach line $lines {
  lassign $line instance pin in_place
  set alone [get_property [get_pins $pin] slack_min]
  incr compared
  if {$alone - $in_place > $worst_loss} {
    set worst_loss [expr {$alone - $in_place}]
    set worst [format "%s/%s, %.4f ns alone and %.4f ns in place" $instance $pin $alone $in_place]
  }
}
set report [open $reports/${name}_tile_in_place.txt w]
set line [format "tile in place: %s %s worst hold loss %.4f ns over %d endpoints, at %s" \
  $corner $mode $worst_loss $compared $worst]
puts $report $line
close $report
puts $line
