# Worst paths of a sign-off run

set level $::env(FLOW_LEVEL)
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set run $::env(FLOW_IN)
set out $::env(FLOW_OUT)
set session "$level $mode $corner"
source flow/$level/settings.tcl
file mkdir $out
puts "$session: sign-off run in $run"

# Stop with a message
proc stop {message} {
  global session
  puts "$session: $message"
  exit 1
}

# Pick the speed grade's constraints
set grade_suffix ""
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  set grade_suffix _$::env(FLOW_GRADE)
}
set sdc constraints/${level}${grade_suffix}_$mode.sdc

# Pick the corner's views and paths
# The slow corner gives the setup paths and the fast corner the hold path.
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set side [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]
set count [dict get {slow 5 fast 1} $corner]

# Find the views
# Each LEF and Liberty file comes from the flow platform where it has one,
# else from the kit, as in sign-off. The kit's own cell Liberty is a later
# revision, which times the routed tile 0.2 ns slower at the slow corner.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
proc view {platform_file kit_file} {
  if {[file exists $platform_file]} {
    return $platform_file
  }
  return $kit_file
}
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
set libs [list [view $platform/lib/sg13g2_stdcell_$cell_corner.lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib]]
foreach sram $sram_masters {
  lappend lefs [view $platform/lef/$sram.lef $kit/sg13g2_sram/lef/$sram.lef]
  lappend libs [view $platform/lib/${sram}_$sram_corner.lib $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib]
}
foreach block_master $block_masters {
  lappend lefs $::env(FLOW_VIEWS)/$block_master.lef
  lappend libs $::env(FLOW_VIEWS)/${block_master}_$corner.lib
}

# Stop on any missing input
# Sign-off writes its database in a schema that the layout tool may not
# read, so the layout comes from the DEF that sign-off writes beside it.
set def $run/layout/final.def
set spef $run/parasitics/$cell_corner.spef
foreach file [concat $lefs $libs [list $def $spef $sdc]] {
  if {![file exists $file]} {
    stop "$file is missing"
  }
}

# Read the layout
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $def
puts "$session: layout from $def"

# Read the parasitics
read_spef $spef
set annotation $out/${level}_${mode}_${corner}_unannotated.rpt
report_parasitic_annotation -report_unannotated > $annotation
set file [open $annotation]
set text [read $file]
close $file
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  stop "no driver count in $annotation"
}

# Leave out outputs that drive no net or a net without loads, such as the
# spare gates' outputs and the quarters' high ties
set floating 0
set listing 0
foreach line [split $text \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set listing 1
    continue
  }
  if {[regexp {^Found } $line]} {
    set listing 0
    continue
  }
  set pin [string trim $line]
  if {!$listing || $pin eq ""} {
    continue
  }
  # The timing tool gives NULL for the net of a pin that has none
  set pins [get_pins -quiet $pin]
  if {[llength $pins] != 1} {
    continue
  }
  set nets [get_nets -quiet -of_objects $pins]
  if {[llength $nets] == 0 || $nets eq "NULL"} {
    incr floating
  } elseif {[llength [get_pins -quiet -of_objects $nets]] == 1 && [llength [get_ports -quiet -of_objects $nets]] == 0} {
    incr floating
  }
}
set unannotated [expr {$unannotated - $floating}]
puts "$session: $floating outputs drive no net or no load"
if {$unannotated > 0 || $partial > 0} {
  stop "$spef leaves $unannotated drivers without parasitics and $partial in part, listed in $annotation"
}
puts "$session: parasitics on every net from $spef"

# Include recovery, removal and clock gate paths
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Read the constraints behind the clock tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
puts "$session: constraints from $sdc"

# Gather the worst path of each endpoint in every group
# Under the layout tool an output port whose budget counts from a reference
# pin shows up to 0.25 ns less setup slack than in sign-off, because that tool
# takes the pin's early, derated arrival where sign-off takes its late one.
set ends {}
foreach group [sta::path_group_names] {
  foreach end [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count $count -endpoint_path_count 1] {
    lappend ends [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]] $group]
  }
}
if {[llength $ends] == 0} {
  stop "no $check path found"
}

# Keep the worst distinct endpoints
set rows {}
set seen {}
foreach end [lsort -real -index 0 $ends] {
  lassign $end slack startpoint endpoint group
  if {[dict exists $seen $endpoint] || [llength $rows] == $count} {
    continue
  }
  dict set seen $endpoint 1
  lappend rows [format {"%s", "%s", "%s, %s", "%+.3f", "``%s``", "``%s``", "%s"} \
    $level $mode $check $corner $slack $startpoint $endpoint $group]
}

# Start the level's table in its first session
set table $out/${level}_worst_paths.txt
if {![file exists $table]} {
  set file [open $table w]
  puts $file ".. csv-table:: Worst paths of $level"
  puts $file "   :header: \"level\", \"mode\", \"check\", \"slack (ns)\", \"startpoint\", \"endpoint\", \"path group\""
  puts $file ""
  close $file
}

# Add the rows, and echo them
set file [open $table a]
foreach row $rows {
  puts $file "   $row"
  puts "worst paths: $row"
}
close $file
puts "$session: [llength $rows] $check paths added to $table"
