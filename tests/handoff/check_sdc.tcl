# Hand-off constraints check

set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set views $::env(CHECK_VIEWS)
set sdc $::env(CHECK_SDC)/${level}_${mode}_$corner.sdc
set slack_file $::env(CHECK_SLACK)/${level}_${mode}_slack.txt
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tolerance 0.005
set name "$level $mode $corner"
puts "sdc check: $name, $sdc on $views/$level.v"

# Give up with a failing line
proc fail {message} {
  puts "sdc check: $::name: $message: FAIL"
  exit 1
}

# Read the database's own slack
if {![file exists $slack_file]} {
  fail "no slack of the database in $slack_file"
}
set database {}
set file [open $slack_file]
foreach line [split [string trim [read $file]] \n] {
  if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
    close $file
    fail "unreadable line in $slack_file: $line"
  }
  dict set database [lindex $line 0] [lindex $line 1] [lindex $line 2]
}
close $file
set checks [dict get {slow {setup hold port_setup port_hold} typ {setup hold port_setup port_hold} fast {hold port_hold}} $corner]
foreach check $checks {
  if {![dict exists $database $corner $check]} {
    fail "$slack_file gives no $corner $check slack"
  }
}

# Read the corner's cells, SRAMs and tile model
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib]
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  lappend libraries $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
if {$level eq "cpg_top"} {
  lappend libraries $::env(CHECK_TILE)/cpg_tile_$corner.lib
}
set netlist $views/$level.v
set spef $views/${level}_$corner.spef
foreach input [list {*}$libraries $netlist $spef $sdc] {
  if {![file exists $input]} {
    fail "no file $input"
  }
}
foreach library $libraries {
  read_liberty $library
}

# Link the hand-off netlist
read_verilog $netlist
if {![link_design $level]} {
  fail "$netlist does not link"
}

# Wrap the object queries
# Each pattern is looked up alone, so that one that matches nothing is caught
# also where others in the same list match.
set unmatched {}
foreach query {get_ports get_pins get_cells get_clocks get_nets get_lib_cells} {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects -hsc}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {[llength $patterns]} {
      foreach pattern $patterns {
        if {![llength [::checked_QUERY {*}$options -quiet [list $pattern]]]} {
          lappend ::unmatched "QUERY $pattern"
        }
      }
    } elseif {![llength [::checked_QUERY {*}$options -quiet]]} {
      lappend ::unmatched "QUERY $args"
    }
    return [::checked_QUERY {*}$args]
  }]
}

# Read the constraints, then the parasitics
# The constraints must bring their own propagated clocks and reference pins,
# so nothing else is set here. The warnings are kept for names that are given
# bare, which no query wraps.
utl::teeStringBegin
set read_failed [catch {read_sdc $sdc} error]
set messages [utl::teeStringEnd]
if {$read_failed} {
  fail "$sdc does not load ($error)"
}
if {![llength $unmatched]} {
  foreach line [split $messages \n] {
    if {[string match -nocase "*not found*" $line]} {
      lappend unmatched [string trim $line]
    }
  }
}
read_spef $spef

# Find the worst slack of the port paths
proc port_slack {side} {
  set worst {}
  foreach {key ports} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
    foreach path [find_timing_paths -path_delay $side $key $ports -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    fail "no port path is timed"
  }
  return $worst
}

# Compare the worst slack with the database's
set failed 0
set figures {}
foreach check $checks {
  switch $check {
    setup {set slack [expr {[sta::worst_slack_cmd max] * 1e9}]}
    hold {set slack [expr {[sta::worst_slack_cmd min] * 1e9}]}
    port_setup {set slack [port_slack max]}
    port_hold {set slack [port_slack min]}
  }
  set expected [dict get $database $corner $check]
  if {abs($slack - $expected) > $tolerance} {
    set failed 1
  }
  lappend figures [format "%s %.4f (database %.4f)" [string map {_ " "} $check] $slack $expected]
}
if {[llength $unmatched]} {
  set failed 1
  set count [llength $unmatched]
  set names "$count [expr {$count == 1 ? "name matches" : "names match"}] nothing ([join [lrange $unmatched 0 4] {, }])"
} else {
  set names "every name matches"
}
puts "sdc check: $name: slack in ns [join $figures {, }], $names: [expr {$failed ? "FAIL" : "pass"}]"
if {$failed} {
  exit 1
}
