# Hand-off constraints

# Keep the thread count of the command line, which setup.tcl would raise.
set threads [ord::thread_count]
unset -nocomplain ::env(FLOW_SDC)
set ::clock_tree_built 1
source flow/setup.tcl
set_thread_count $threads
set mode $::env(FLOW_MODE)
set out $::env(FLOW_OUT)
set database $::env(FLOW_IN)
set sdc constraints/${level}${grade_suffix}_$mode.sdc
file mkdir $out
puts "sdc: $level in $mode mode at the $corner corner, from $database and $sdc"

# Extract the routed level as its views are extracted
source flow/extract.tcl
read_extracted_parasitics [list $corner] $out ${level}_$mode
set spef $out/${level}_${mode}_$corner.spef

# Read the mode's constraints
# The port budgets count from the register whose clock arrival is nearest the
# mean, so the constraints are read once the wires are in place. The SPEF is
# then read again, because a port load set after it is timed wrongly until then.
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
file delete $spef

# Report the reference pin of each clock at this corner
set corner_picks {}
foreach clock [all_clocks] {
  set words [at_mean_arrival [get_name $clock]]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "sdc: [get_name $clock] has no reference pin, so the clock tree is not seen"
  }
  dict set corner_picks [get_name $clock] [get_full_name [lindex $words $at+1]]
  puts "sdc: [get_name $clock] budgets count from [dict get $corner_picks [get_name $clock]] at the $corner corner"
}

# Measure each flop's clock arrival against the mean
# The written file has one reference pin a clock for every corner, so it is
# picked below from the offsets that each corner's session keeps here.
set arrival_file $out/${level}_${mode}_${corner}_arrival.txt
set file [open $arrival_file w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set mean [mean_clock_arrival $name]
  set flops 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {[regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> early late]
        && [string is double -strict $early] && [string is double -strict $late]} {
      puts $file [list $name [get_full_name $pin] [expr {($early + $late) / 2.0 - $edge - $mean}]]
      incr flops
    }
  }
  if {!$flops} {
    error "sdc: no flop on $name has a rising arrival"
  }
  puts [format "sdc: %s reaches %d flops at a mean of %.4f ns at the %s corner" $name $flops $mean $corner]
}
close $file

# Report the worst slack, of all paths and of the port paths
# The port paths are kept apart, because only their budgets count from the
# reference pins, and the worst path of the level may not reach a port.
set figures [list setup [expr {[sta::worst_slack_cmd max] * 1e9}] hold [expr {[sta::worst_slack_cmd min] * 1e9}]]
foreach {check side} {port_setup max port_hold min} {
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
    error "sdc: no port path of $level is timed in $mode mode"
  }
  lappend figures $check $worst
}
dict for {check slack} $figures {
  puts [format "sdc: %s %s %s %s slack %.4f ns" $level $mode $corner $check $slack]
}

# Merge this corner's slack into the mode's list
set slack_file $out/${level}_${mode}_slack.txt
set lines {}
if {[file exists $slack_file]} {
  set file [open $slack_file]
  foreach line [split [string trim [read $file]] \n] {
    if {$line ne "" && [lindex $line 0] ne $corner} {
      lappend lines $line
    }
  }
  close $file
}
dict for {check slack} $figures {
  lappend lines [format "%s %s %.4f" $corner $check $slack]
}
set file [open $slack_file w]
puts $file [join [lsort -index 0 -decreasing $lines] \n]
close $file

# Pick each clock's reference pin once every corner is measured
# The pin is the flop whose arrival is nearest the mean at its worst corner.
set sdc_corners $corner
if {[info exists ::env(FLOW_SDC_CORNERS)]} {
  set sdc_corners [split $::env(FLOW_SDC_CORNERS)]
}
set measured 1
foreach view_corner $sdc_corners {
  if {![file exists $out/${level}_${mode}_${view_corner}_arrival.txt]} {
    set measured 0
  }
}
if {$measured} {
  set offsets {}
  foreach view_corner $sdc_corners {
    set file [open $out/${level}_${mode}_${view_corner}_arrival.txt]
    foreach line [split [string trim [read $file]] \n] {
      lassign $line name pin offset
      set gaps {}
      if {[dict exists $offsets $name $pin]} {
        set gaps [dict get $offsets $name $pin]
      }
      dict set offsets $name $pin [linsert $gaps end [expr {abs($offset)}]]
    }
    close $file
  }
  set picks {}
  dict for {name pins} $offsets {
    set ranked {}
    dict for {pin gaps} $pins {
      if {[llength $gaps] == [llength $sdc_corners]} {
        lappend ranked [list [tcl::mathfunc::max {*}$gaps] $pin $gaps]
      }
    }
    if {![llength $ranked]} {
      error "sdc: no flop on $name is measured at every corner"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap pin gaps
    dict set picks $name $pin
    puts [format "sdc: %s budgets count from %s in the written file, off the mean by %s ps at %s" \
      $name $pin [join [lmap gap $gaps {format %.1f [expr {$gap * 1000}]}] /] [join $sdc_corners /]]
  }
  foreach view_corner $sdc_corners {
    file delete $out/${level}_${mode}_${view_corner}_arrival.txt
  }

  # Write the constraints with the picked pins
  # The tool's own header gives way to a title.
  set written $out/${level}_$mode.sdc
  write_sdc -digits 6 $written.body
  set file [open $written.body]
  set body [read $file]
  close $file
  file delete $written.body
  set start [string first "current_design" $body]
  if {$start < 0} {
    error "sdc: $written.body holds no current_design"
  }
  set body [string range $body $start end]
  set swaps {}
  dict for {name pin} $picks {
    lappend swaps "-reference_pin \[get_pins {[dict get $corner_picks $name]}\]" "-reference_pin \[get_pins {$pin}\]"
  }
  set body [string map $swaps $body]
  foreach {whole pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]*)\}\]} $body] {
    if {$pin ni [dict values $picks]} {
      error "sdc: $written would count from $pin, which was not picked"
    }
  }
  set file [open $written w]
  puts $file "# $level $mode mode, generated by flow/write_sdc.tcl from $database"
  puts $file ""
  puts -nonewline $file $body
  close $file
  puts "sdc: $written written"
}
