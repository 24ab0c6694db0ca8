# Power by cell class

package require json

set level $::env(FLOW_LEVEL)
set run $::env(FLOW_IN)
set out $::env(FLOW_OUT)
set name [file tail $run]
source flow/$level/settings.tcl
file mkdir $out
puts "power classes: $name from $run"

# Stop with a message
proc stop {message} {
  global name
  puts "power classes: $name: $message"
  exit 1
}

# Stop on any missing input
set table $run/power/instances.tsv
set report $run/report.json
set database $run/layout/final.odb
foreach file [list $table $report $database] {
  if {![file exists $file]} {
    stop "$file is missing"
  }
}

# Read the figures of the sign-off report
set file [open $report]
set text [read $file]
close $file
if {[catch {json::json2dict $text} figures]} {
  stop "$report is not readable: $figures"
}
foreach figure {power_mw macro_power_mw} {
  if {![dict exists $figures figures $figure]} {
    stop "$report has no $figure"
  }
}
set power_mw [dict get $figures figures power_mw]
set macro_mw [dict get $figures figures macro_power_mw]
set corner ""
if {[dict exists $figures checks power items]} {
  foreach item [dict get $figures checks power items] {
    if {[dict get $item name] eq "total"} {
      regexp {corner (\S+)} [dict get $item text] -> corner
    }
  }
}
if {$corner eq ""} {
  stop "$report names no corner for its power"
}
puts [format "power classes: %s: %.3f mW at %s in %s" $name $power_mw $corner $report]

# Read the power of each instance
# A table cut short can end in a line that still parses, so its last line
# must be whole, and every instance of the layout must have a row.
set file [open $table]
set text [read $file]
close $file
set lines [split [string trimright $text \n] \n]
if {[string index $text end] ne "\n"} {
  stop "$table ends in the middle of a line"
}
if {[lindex $lines 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  stop "$table has no header of instance, cell and power"
}
set rows {}
set number 1
foreach line [lrange $lines 1 end] {
  incr number
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    stop "$table line $number is malformed: $line"
  }
  dict set rows [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 5]]
}
puts "power classes: $name: [dict size $rows] instances in $table"

# Read the layout that sign-off read
read_db $database
set block [ord::get_db_block]

# Find the cell that drives a net, if any
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Follow a clock pin back through buffers and inverters to the first clock
# gate, if any, marking each buffer and inverter on the way
proc clock_source {iterm} {
  global clock_buffers
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set inst [driver $net]
    if {$inst eq ""} {
      return ""
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp_} $master]} {
      return $inst
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return ""
    }
    dict set clock_buffers $inst 1
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Walk every clock pin of the registers, gates, SRAMs and tiles
set clock_pins {}
if {[info exists sram_clock_pin]} {
  foreach sram $sram_masters {
    dict set clock_pins $sram $sram_clock_pin
  }
}
if {[info exists block_clock_pin]} {
  foreach block_master $block_masters {
    dict set clock_pins $block_master $block_clock_pin
  }
}
set clock_buffers {}
set gate_of {}
set sinks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pin CLK
  if {[dict exists $clock_pins [$master getName]]} {
    set pin [dict get $clock_pins [$master getName]]
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  dict set gate_of $inst [clock_source $iterm]
  incr sinks
}
puts "power classes: $name: $sinks clock pins behind [dict size $clock_buffers] clock buffers and inverters"

# Name the classes, in the order of the table
set classes {
  "gated enable registers"
  "gated registers"
  "enable registers behind a pair gate"
  "registers behind a pair gate"
  "enable registers"
  "plain registers"
  "pair clock gates"
  "other clock gates"
  "clock tree buffers"
  "other buffers and delay cells"
  "logic"
  "SRAMs"
  "tiles"
  "fill, antenna and tie cells"
}
foreach class $classes {
  dict set count $class 0
  dict set watts $class 0.0
}

# Class each instance, first match wins
# Registers that synthesis built with an enable multiplexer keep the cell
# name that ends in $_DFFE_..._, also as scan flops.
set unmatched {}
set missing {}
set seen {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set key [string map {\\ {}} [$inst getName]]
  if {![dict exists $rows $key]} {
    lappend missing $key
    continue
  }
  lassign [dict get $rows $key] table_cell total_w
  if {$table_cell ne $cell} {
    stop "$key is $cell in the layout and $table_cell in $table"
  }
  dict set seen $key 1
  set enable [regexp {\$_[A-Z]*DFF[A-Z]*E_[A-Z0-9]+_$} $key]
  if {[$master isFiller] || [regexp {^sg13g2_(fill|decap|antenna|tie)} $cell]} {
    set class "fill, antenna and tie cells"
  } elseif {$cell in $sram_masters} {
    set class SRAMs
  } elseif {$cell in $block_masters} {
    set class tiles
  } elseif {[regexp {^sg13g2_s?lgcp_} $cell]} {
    set class [expr {[string match *u_clock_gate* $key] ? "pair clock gates" : "other clock gates"}]
  } elseif {[string match sg13g2_* $cell] && [$master findMTerm CLK] ne "NULL"} {
    set gate ""
    if {[dict exists $gate_of $inst]} {
      set gate [dict get $gate_of $inst]
    }
    if {$gate eq ""} {
      set class [expr {$enable ? "enable registers" : "plain registers"}]
    } elseif {[string match *u_clock_gate* [$gate getName]]} {
      set class [expr {$enable ? "enable registers behind a pair gate" : "registers behind a pair gate"}]
    } else {
      set class [expr {$enable ? "gated enable registers" : "gated registers"}]
    }
  } elseif {[dict exists $clock_buffers $inst]} {
    set class "clock tree buffers"
  } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
    set class "other buffers and delay cells"
  } elseif {[string match sg13g2_* $cell] && ![regexp {^sg13g2_s?dl[hl]} $cell]} {
    set class logic
  } else {
    lappend unmatched "$key ($cell)"
    continue
  }
  dict incr count $class
  dict set watts $class [expr {[dict get $watts $class] + $total_w}]
}

# Stop on any instance without a row, a row without an instance, or a cell
# of no class
foreach key [dict keys $rows] {
  if {![dict exists $seen $key]} {
    lappend unmatched "$key ([lindex [dict get $rows $key] 0]), which the layout does not hold"
  }
}
if {[llength $missing] > 0} {
  stop "[llength $missing] instances of the layout have no row in $table, such as [lrange $missing 0 4]"
}
if {[llength $unmatched] > 0} {
  foreach entry $unmatched {
    puts "power classes: $name: no class for $entry"
  }
  stop "[llength $unmatched] instances match no class"
}

# Check the sum against the report
# At the top, the tiles have no power of their own in the table, and
# macro_power_mw carries them together with the SRAMs.
set level_mw [expr {1000.0 * [tcl::mathop::+ {*}[dict values $watts]]}]
set sram_mw [expr {1000.0 * [dict get $watts SRAMs]}]
set tiles_mw [expr {$macro_mw - $sram_mw}]
set with_tiles_mw [expr {$level_mw + $tiles_mw}]
set agrees [expr {abs($with_tiles_mw - $power_mw) <= 0.001}]

# Write the table
set text_file [open $out/$name.txt w]
set csv_file [open $out/$name.csv w]
puts $text_file [format "%s: sign-off run %s, corner %s, power_mw %.3f in report.json" $name $run $corner $power_mw]
puts $text_file ""
puts $text_file [format "%-38s %7s %10s %7s" class cells mW share]
puts $csv_file "class,cells,mw"
foreach class $classes {
  set mw [expr {1000.0 * [dict get $watts $class]}]
  puts $text_file [format "%-38s %7d %10.3f %6.1f%%" $class [dict get $count $class] $mw [expr {100.0 * $mw / $level_mw}]]
  puts $csv_file [format "\"%s\",%d,%.6f" $class [dict get $count $class] $mw]
}
puts $text_file [format "%-38s %7d %10.3f %6.1f%%" "level total" [dict size $seen] $level_mw 100.0]
puts $csv_file [format "\"level total\",%d,%.6f" [dict size $seen] $level_mw]
puts $text_file ""
if {[llength $block_masters] > 0} {
  puts $text_file [format "The tiles carry %.3f mW, which is macro_power_mw (%.3f mW) less the SRAMs." $tiles_mw $macro_mw]
  puts $csv_file [format "\"tiles from macro_power_mw\",%d,%.6f" [dict get $count tiles] $tiles_mw]
}
puts $text_file [format "The level%s takes %.3f mW against power_mw %.3f mW: %s" \
  [expr {[llength $block_masters] > 0 ? " with its tiles" : ""}] $with_tiles_mw $power_mw [expr {$agrees ? "agrees" : "DIFFERS"}]]
close $text_file
close $csv_file
puts "power classes: $name: table in $out/$name.txt and $out/$name.csv"

if {!$agrees} {
  stop [format "the classes add up to %.6f mW with the tiles, and report.json gives %.6f mW" $with_tiles_mw $power_mw]
}
