# Flat timing of the top

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set reports $::env(FLOW_OUT)
set top $::env(FLOW_TOP)
set tile $::env(FLOW_TILE)
set name ${corner}_$mode

# Pick the speed grade's constraints
set grade_suffix ""
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  set grade_suffix _$::env(FLOW_GRADE)
}
puts "flat: cpg_top in $mode mode at the $corner corner, from $top and $tile"

# Read the corner's cells and SRAMs
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# Link the top with the tile's netlist in each of its places
read_verilog $tile.v
read_verilog $top.v
if {![link_design -no_black_boxes cpg_top]} {
  puts "flat: cpg_top does not link, a cell or module is missing"
  exit 1
}
set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "cpg_tile"} {
    lappend tiles [get_full_name $cell]
  }
}
if {[llength $tiles] == 0} {
  puts "flat: no tile in the top's netlist"
  exit 1
}

# Read the parasitics of the top, then of each tile
read_spef ${top}_$corner.spef
foreach instance $tiles {
  read_spef -path $instance ${tile}_$corner.spef
}
report_parasitic_annotation -report_unannotated > $reports/${name}_unannotated.rpt
set file [open $reports/${name}_unannotated.rpt]
set unannotated [lindex [regexp -inline {Found (\d+) unannotated drivers} [read $file]] 1]
close $file
puts "flat: parasitics of the top and of [llength $tiles] tiles ([join $tiles {, }]),\
  $unannotated drivers without them"

# Read the constraints after the parasitics, because once the trees are built
# the port budgets count from the mean clock arrival that they give
set ::clock_tree_built [expr {$::env(FLOW_CLOCKS) eq "propagated"}]
read_sdc constraints/cpg_top${grade_suffix}_$mode.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]

  # Count the port budgets from the top's own registers
  # The specification counts them from the mean clock arrival over the
  # registers of the level. The tiles' registers, which outnumber the top's
  # almost four to one, would move that mean, so the register of the top
  # nearest its own mean becomes each clock's reference and the constraints
  # are read again.
  set ::port_reference {}
  foreach clock {clk_sample clk_fabric} {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {[string match u_tile_* [get_full_name $pin]]} {
        continue
      }
      lappend arrivals [list $pin [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]]
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
    set nearest [lindex [lsort -real -index 1 [lmap entry $arrivals {list [lindex $entry 0] [expr {abs([lindex $entry 1] - $mean)}]}]] 0 0]
    dict set ::port_reference $clock [get_full_name $nearest]
    puts [format "flat: %s budgets count from %s, nearest the mean of %d top registers, %.3f ns" \
      $clock [get_full_name $nearest] [llength $arrivals] $mean]
  }
  read_sdc constraints/cpg_top${grade_suffix}_$mode.sdc
  set_propagated_clock [all_clocks]
}

# Drop the paths from the scan inputs into the tiles in functional mode.
# The top's constraints drop them at the tile pins, which are no endpoints
# once the tile's netlist stands in for its timing view.
if {$mode eq "func"} {
  set_false_path -from [get_ports {scan_in[*]}] -through [get_pins [lmap instance $tiles {string cat $instance {/scan_in[*]}}]]
}

# Report the worst paths, and those across a tile's edge
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/${name}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/${name}_hold.rpt
set edges [get_pins -of_objects [get_cells $tiles]]
report_checks -path_delay max -through $edges -group_path_count 10 -digits 3 > $reports/${name}_edge_setup.rpt
report_checks -path_delay min -through $edges -group_path_count 10 -digits 3 > $reports/${name}_edge_hold.rpt

# List the worst hold endpoints inside the tiles
# The tile's own timing compares each with its slack alone, which gives the
# hold margin that the tile's flow must keep.
set tile_pins {}
foreach pin [all_registers -data_pins] {
  if {[lsearch -exact $tiles [lindex [split [get_full_name $pin] /] 0]] >= 0} {
    lappend tile_pins $pin
  }
}
set file [open $reports/${name}_tile_hold.txt w]
foreach path [find_timing_paths -path_delay min -to $tile_pins -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  set pin [get_full_name [get_property $path endpoint]]
  puts $file [format "%s %s %.4f" [lindex [split $pin /] 0] [join [lrange [split $pin /] 1 end] /] \
    [get_property $path slack]]
}
close $file

# Judge setup at the slow corner and hold at both
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set setup_total [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set hold_total [expr {[sta::total_negative_slack_cmd min] * 1e9}]
set ok [expr {$hold >= 0 && ($corner ne "slow" || $setup >= 0)}]
set line [format "flat: %s %s setup wns %.3f tns %.3f ns, hold wns %.3f tns %.3f ns%s: %s" \
  $corner $mode $setup $setup_total $hold $hold_total \
  [expr {$corner eq "slow" ? "" : " (setup not judged)"}] [expr {$ok ? "pass" : "FAIL"}]]
puts $line
set summary [open $reports/$name.txt w]
puts $summary $line
close $summary
if {!$ok} {
  exit 1
}
