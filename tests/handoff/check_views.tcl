# Hand-off views in a timing session

set handoff $::env(HANDOFF_DIR)

# Run one clean session a level, mode and corner
# With no level named, this script starts itself once for each and sums up.
# Setup counts at the slow corner and hold at the slow and fast corners; the
# typical corner is loaded and timed too, for its files.
if {![info exists ::env(HANDOFF_LEVEL)]} {
  set logs $::env(HANDOFF_LOGS)
  file mkdir $logs
  set failed {}
  foreach level {cpg_tile cpg_top} {
    foreach mode {func shift} {
      foreach corner {slow typ fast} {
        set log $logs/${level}_${mode}_$corner.log
        set ::env(HANDOFF_LEVEL) $level
        set ::env(HANDOFF_MODE) $mode
        set ::env(HANDOFF_CORNER) $corner
        set status [catch {exec {*}$::env(HANDOFF_TOOL) [info script] > $log 2>@1}]
        set file [open $log]
        set lines [lsearch -all -inline [split [read $file] \n] {check_views: *}]
        close $file
        set figures [lsearch -all -inline $lines {* setup *}]
        if {$status == 0 && [llength $figures] == 1} {
          puts [lindex $figures 0]
        } else {
          lappend failed "$level $mode $corner"
          puts [join [lrange $lines end-1 end] \n]
          puts "check_views: $level $mode $corner failed, log in $log"
        }
      }
    }
  }
  if {[llength $failed] > 0} {
    puts "check_views: FAIL in [join $failed {, }], logs in $logs"
    exit 1
  }
  puts "check_views: pass, logs in $logs"
  exit 0
}

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set folder $handoff/$level
set tile $handoff/cpg_tile
set name "$level $mode $corner"
puts "check_views: $name, views from $folder"

# Stop the session with a failure
proc fail {message} {
  puts "check_views: $::name: $message"
  puts "check_views: $::name: FAIL"
  exit 1
}

# Run one load step and keep its messages
# The step fails on a Tcl error or an error message. It also fails on a
# warning when strict, because a parasitic or constraint file that names
# objects outside the netlist only warns.
proc load {step strict command} {
  utl::teeStringBegin
  set failed [catch {uplevel #0 $command} result]
  set messages [utl::teeStringEnd]
  if {$failed} {
    fail "$step: $result"
  }
  set pattern [expr {$strict ? {^\[(ERROR|WARNING)} : {^\[ERROR}}]
  set faults [lsearch -all -inline -regexp [split $messages \n] $pattern]
  if {[llength $faults] > 0} {
    fail "$step: [join $faults {; }]"
  }
}

# Find every file of the hand-off
set views [list $folder/$level.gds $folder/$level.lef $folder/$level.v]
foreach view_corner {slow typ fast} {
  lappend views $folder/${level}_$view_corner.lib $folder/${level}_$view_corner.spef
  lappend views $folder/${level}_func_$view_corner.sdc $folder/${level}_shift_$view_corner.sdc
}
if {$level eq "cpg_top"} {
  lappend views $tile/cpg_tile.lef $tile/cpg_tile_$corner.lib
}
set missing {}
foreach view $views {
  if {![file isfile $view] || [file size $view] == 0} {
    lappend missing [file tail $view]
  }
}
if {[llength $missing] > 0} {
  fail "missing [join $missing {, }]"
}

# Name the SRAMs that the netlist places
set netlist [open $folder/$level.v]
set srams [lsort -unique [regexp -all -inline {\mRM_IHPSG13_\w+} [read $netlist]]]
close $netlist

# Read the abstracts
# Take the platform's technology and cell LEFs, as the flow and sign-off do,
# and each SRAM's LEF from the platform where it has one.
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach sram $srams {
  set sram_lef $platform/lef/$sram.lef
  if {![file exists $sram_lef]} {
    set sram_lef $kit/libs.ref/sg13g2_sram/lef/$sram.lef
  }
  lappend lefs $sram_lef
}
if {$level eq "cpg_top"} {
  lappend lefs $tile/cpg_tile.lef
}
lappend lefs $folder/$level.lef
foreach lef $lefs {
  load "LEF [file tail $lef]" 0 [list read_lef $lef]
}

# Read the timing views of the corner
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set libraries [list $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib]
foreach sram $srams {
  lappend libraries $kit/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
if {$level eq "cpg_top"} {
  lappend libraries $tile/cpg_tile_$corner.lib
}
foreach library $libraries {
  load "Liberty [file tail $library]" 0 [list read_liberty $library]
}

# Link the netlist
load "netlist $level.v" 0 [list read_verilog $folder/$level.v]
load "link of $level" 0 [list link_design $level]
puts "check_views: $name: linked [llength [get_cells *]] cells, SRAMs [llength $srams]"

# Read the parasitics and count the drivers without them
load "SPEF ${level}_$corner.spef" 1 [list read_spef $folder/${level}_$corner.spef]
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "the parasitic annotation report has no driver counts"
}
# Leave out outputs that drive no net or a net without loads, such as the
# spare gates' outputs and the quarters' high ties
set floating 0
set listing 0
foreach line [split $annotation \n] {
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
  # A pin that cannot be found counts as a driver without parasitics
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
puts "check_views: $name: $floating outputs drive no net or no load"
if {$unannotated > 0 || $partial > 0} {
  puts $annotation
  fail "$unannotated drivers without parasitics and $partial with them in part"
}

# Read the constraints of the mode and corner
# Time the built clock trees, which the routed netlist carries.
load "SDC ${level}_${mode}_$corner.sdc" 1 [list read_sdc $folder/${level}_${mode}_$corner.sdc]
set_propagated_clock [all_clocks]

# Report the worst slacks
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {abs($setup) > 1e-3 || abs($hold) > 1e-3} {
  fail "no path is timed"
}
puts [format "check_views: %-8s %-5s %-4s setup %+.3f ns, hold %+.3f ns, %d drivers without parasitics" \
  $level $mode $corner [expr {$setup * 1e9}] [expr {$hold * 1e9}] $unannotated]
puts "check_views: $name: pass"
