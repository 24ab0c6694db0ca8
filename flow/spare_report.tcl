# Spare cell report

# Take the packages that tclsh finds
# The router's interpreter starts with no package path, so it takes tclsh's.
lappend auto_path {*}[exec tclsh << {puts $auto_path}]
package require json

# Read the level's settings and the spare plan
set level $::env(FLOW_LEVEL)
set database $::env(FLOW_IN)
set run $::env(FLOW_SIGNOFF)
set sdc $::env(FLOW_SDC)
set out $::env(FLOW_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2
source flow/$level/settings.tcl
set name $level
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  set name ${level}_$::env(FLOW_GRADE)
  source flow/$level/settings_$::env(FLOW_GRADE).tcl
}
source flow/spare_plan.tcl
source flow/extract.tcl
file mkdir [file dirname $out]
puts "spare report: $name from $database and the sign-off run $run"

# Stop with a message
proc stop {message} {
  global name
  puts "spare report: $name: $message"
  exit 1
}

# Stop on any missing input of the layout
set def [file rootname $database].def
foreach file [list $database $def $sdc] {
  if {![file exists $file]} {
    stop "$file is missing"
  }
}

# Read the layout
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Name the kind of each planned cell
# The plan's cell names can change, so the kind follows the planned master.
proc kind {master quarter_cell} {
  if {[regexp {^sg13g2_s?lgcp_} $master]} {
    return "quarter gates"
  } elseif {[regexp {^sg13g2_s?df} $master]} {
    return [expr {$quarter_cell ? "enable registers" : "spare flops"}]
  } elseif {[regexp {^sg13g2_tie} $master]} {
    return ties
  } elseif {[regexp {^sg13g2_antenna} $master]} {
    return diodes
  }
  return gates
}
set cluster_plan {}
foreach {cell master} [spare_cluster_cells $spare_flops] {
  dict set cluster_plan $cell [kind $master 0]
}
set quarter_plan {}
foreach {cell master} [spare_quarter_cells] {
  dict set quarter_plan $cell [kind $master 1]
}
set gate_cell ""
dict for {cell kind} $quarter_plan {
  if {$kind eq "quarter gates"} {
    set gate_cell $cell
  }
}
if {$gate_cell eq ""} {
  stop "the plan's quarter cells hold no clock gate"
}

# Sort the spare instances into clusters and quarter cells
# Repair names a tie cell that it adds for a pin after the pin's instance
# with a number, so those are listed apart.
set cluster_names [join [dict keys $cluster_plan] |]
set quarter_names [join [dict keys $quarter_plan] |]
set clusters {}
set quarter_cells {}
set spares {}
set kind_of {}
set added {}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {![string match spare_* $inst_name]} {
    continue
  }
  if {[regexp "^spare_quarter(\\d+)_($quarter_names)\$" $inst_name -> quarter cell]} {
    dict set quarter_cells $quarter $cell $inst
    dict set kind_of $inst [dict get $quarter_plan $cell]
  } elseif {[regexp "^spare_(\\d+)_(\\d+)_($cluster_names)\$" $inst_name -> row column cell]} {
    dict set clusters spare_${row}_$column $cell $inst
    dict set kind_of $inst [dict get $cluster_plan $cell]
  } elseif {[regexp "^spare_(quarter\\d+_($quarter_names)|\\d+_\\d+_($cluster_names))_\\d+\$" $inst_name]} {
    lappend added $inst
    continue
  } else {
    stop "spare instance $inst_name is not parsed as a cell of the plan's clusters or quarters"
  }
  lappend spares $inst
}
if {[dict size $clusters] == 0} {
  stop "$database holds no spare cluster"
}
if {[lsort [dict keys $quarter_cells]] ne {0 1 2 3}} {
  stop "$database holds the quarter cells of quarters [lsort [dict keys $quarter_cells]], not 0 to 3"
}
puts "spare report: $name: [llength $spares] spare cells in [dict size $clusters] clusters"
foreach inst $added {
  puts "spare report: $name: [$inst getName] ([[$inst getMaster] getName]) was added by the flow, and is no spare cell"
}

# Find the grid from the names and the plan's region
set rows 0
set columns 0
foreach cluster [dict keys $clusters] {
  regexp {^spare_(\d+)_(\d+)$} $cluster -> row column
  set rows [expr {max($rows, $row + 1)}]
  set columns [expr {max($columns, $column + 1)}]
}
set region [spare_region]
lassign $region region_x0 region_y0 region_x1 region_y1
set region_width [expr {$region_x1 - $region_x0}]
set region_height [expr {$region_y1 - $region_y0}]
lassign [spare_grid $region_width $region_height $spare_pitch] plan_columns plan_rows
if {$plan_columns != $columns || $plan_rows != $rows} {
  stop "the cluster names give $columns x $rows, and the plan gives $plan_columns x $plan_rows over its region"
}
puts [format "spare report: %s: %d x %d clusters, pitch %.1f x %.1f um" $name $columns $rows \
  [expr {$region_width / $columns}] [expr {$region_height / $rows}]]

# Count the cells by kind
proc area {inst} {
  global dbu
  return [expr {[[$inst getMaster] getArea] / double($dbu) / $dbu}]
}
set kind_count {}
set kind_area {}
foreach inst $spares {
  set key [list [dict get $kind_of $inst] [[$inst getMaster] getName]]
  if {![dict exists $kind_count $key]} {
    dict set kind_count $key 0
    dict set kind_area $key 0.0
  }
  dict incr kind_count $key
  dict set kind_area $key [expr {[dict get $kind_area $key] + [area $inst]}]
}

# Sum the spare area against the level's cells and core
set spare_area 0.0
foreach inst $spares {
  set spare_area [expr {$spare_area + [area $inst]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock] || [regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [area $inst]}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / $dbu}]
puts [format "spare report: %s: %.1f um2 of spare cells, %.2f%% of the cells and %.2f%% of the core" $name \
  $spare_area [expr {100.0 * $spare_area / $cell_area}] [expr {100.0 * $spare_area / $core_area}]]

# Follow each quarter's gated clock down to its flops
# Every buffer and inverter below the gate belongs to the branch, and every
# sink must be a spare flop.
set cluster_of {}
dict for {cluster cells} $clusters {
  dict for {cell inst} $cells {
    if {[dict get $kind_of $inst] eq "spare flops"} {
      dict set cluster_of $inst $cluster
    }
  }
}
set quarter_of_flop {}
set branches {}
foreach quarter {0 1 2 3} {
  if {![dict exists $quarter_cells $quarter $gate_cell]} {
    stop "quarter $quarter has no clock gate"
  }
  set gate [dict get $quarter_cells $quarter $gate_cell]
  set buffers {}
  set flops {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      stop "quarter $quarter: a clock pin below [$gate getName] is on no net"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        lappend buffers $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[dict exists $cluster_of $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $inst
        dict set quarter_of_flop $inst $quarter
      } else {
        stop "quarter $quarter: [$inst getName] ($master) is on the gated clock of [$gate getName] and is no spare flop"
      }
    }
  }
  if {[llength $flops] == 0} {
    stop "quarter $quarter clocks no spare flop"
  }
  dict set branches $quarter [list $gate $buffers $flops]
  puts "spare report: $name: quarter $quarter gate [$gate getName] clocks [llength $flops] flops behind [llength $buffers] buffers"
}

# Place each cluster and give it its flops' quarter
set cluster_rows {}
set quarter_clusters {0 0 1 0 2 0 3 0}
dict for {cluster cells} $clusters {
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  set quarters {}
  dict for {cell inst} $cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin] / double($dbu))}]
    set y0 [expr {min($y0, [$box yMin] / double($dbu))}]
    set x1 [expr {max($x1, [$box xMax] / double($dbu))}]
    set y1 [expr {max($y1, [$box yMax] / double($dbu))}]
    if {[dict exists $cluster_of $inst]} {
      if {![dict exists $quarter_of_flop $inst]} {
        stop "[$inst getName] is clocked by no quarter gate"
      }
      lappend quarters [dict get $quarter_of_flop $inst]
    }
  }
  set quarters [lsort -unique $quarters]
  if {[llength $quarters] != 1} {
    stop "cluster $cluster has flops in quarters [join $quarters {, }]"
  }
  dict incr quarter_clusters [lindex $quarters 0]
  regexp {^spare_(\d+)_(\d+)$} $cluster -> row column
  lappend cluster_rows [list $row $column $cluster [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [lindex $quarters 0]]
}
set cluster_rows [lsort -integer -index 0 [lsort -integer -index 1 $cluster_rows]]

# Stop on any missing input of the sign-off run
set report $run/report.json
set table $run/power/instances.tsv
if {![file exists $report]} {
  stop "$report is missing"
}

# Read the sign-off report
set file [open $report]
set text [read $file]
close $file
if {[catch {json::json2dict $text} figures]} {
  stop "$report is not readable: $figures"
}
if {![dict exists $figures checks power status]} {
  stop "$report holds no power check"
}
if {[dict get $figures checks power status] ne "pass"} {
  set texts [lmap item [dict get $figures checks power items] {dict get $item text}]
  stop "sign-off's power check in $report did not pass: [join $texts {; }]"
}
if {![dict exists $figures figures power_mw]} {
  stop "$report has no power_mw"
}
set closed_mw [dict get $figures figures power_mw]
set corner ""
foreach item [dict get $figures checks power items] {
  if {[dict get $item name] eq "total"} {
    regexp {corner (\S+)} [dict get $item text] -> corner
  }
}
if {$corner eq ""} {
  stop "$report names no corner for its power"
}
puts [format "spare report: %s: %.3f mW at %s in %s" $name $closed_mw $corner $report]

# Check that sign-off read this layout
# The report keeps the hash of each project file that the run read, and the
# run folder keeps the DEF that its layout checks wrote, so a rebuilt layout
# matches neither.
if {![dict exists $figures inputs]} {
  stop "$report lists no inputs"
}
set hashes [dict values [dict get $figures inputs]]
if {[file exists $run/layout/final.def]} {
  lappend hashes [lindex [exec sha256sum $run/layout/final.def] 0]
}
if {[lindex [exec sha256sum $def] 0] ni $hashes} {
  stop "the sign-off run $run was made on another layout than $def"
}

# Read the power of each instance
if {![file exists $table]} {
  stop "$table is missing"
}
set file [open $table]
set text [read $file]
close $file
if {[string index $text end] ne "\n"} {
  stop "$table ends in the middle of a line"
}
set lines [split [string trimright $text \n] \n]
if {[lindex $lines 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  stop "$table has no header of instance, cell and power"
}
set powers {}
set number 1
foreach line [lrange $lines 1 end] {
  incr number
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    stop "$table line $number is not parsed: $line"
  }
  foreach field [lrange $fields 2 5] {
    if {![string is double -strict $field]} {
      stop "$table line $number is not parsed: $line"
    }
  }
  dict set powers [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 5]]
}
puts "spare report: $name: [dict size $powers] instances in $table"

# Read the Liberty of sign-off's power corner
# The flow platform's cell Liberty is the one that sign-off reads.
set corner_names {slow_1p08V_125C slow typ_1p20V_25C typ fast_1p32V_m40C fast}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $corner_names $corner]} {
  stop "the power corner $corner is none of the flow's corners"
}
set short [dict get $corner_names $corner]
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
if {![file exists $cell_lib]} {
  set cell_lib $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
}
set libs [list $cell_lib]
foreach sram $sram_masters {
  lappend libs $kit/libs.ref/sg13g2_sram/lib/${sram}_[dict get $sram_corners $short].lib
}
foreach block_master $block_masters {
  lappend libs $::env(FLOW_VIEWS)/${block_master}_$short.lib
}
foreach lib $libs {
  if {![file exists $lib]} {
    stop "$lib is missing"
  }
  read_liberty $lib
}

# Read the functional constraints and the wires
# The constraints come first, because a net timed before its parasitics are
# read keeps its estimated load.
read_sdc $sdc
set_propagated_clock [all_clocks]
set spef $run/parasitics/$corner.spef
if {[file exists $spef]} {
  read_spef $spef
  puts "spare report: $name: parasitics from $spef"
} else {
  read_extracted_parasitics [list $short] [file dirname $out] ${level}_spares
  puts "spare report: $name: $spef is missing, so the layout was extracted"
}

# Power each branch with its gate open
# Every clock pin of the branch toggles twice a period of the gate's clock,
# its enable is held high, scan enable low, and each flop holds its tied-low
# D, so Q stays low. Other pins keep the analysis tool's own activity.
set gate_name [[dict get $quarter_cells 0 $gate_cell] getName]
set gate_clocks [get_property [get_pins $gate_name/CLK] clocks]
if {[llength $gate_clocks] != 1} {
  stop "the clock pin of $gate_name has [llength $gate_clocks] clocks, not one"
}
set clock [get_property [lindex $gate_clocks 0] name]
set scene [sta::cmd_scene]
dict for {quarter branch} $branches {
  lassign $branch gate buffers flops
  set gate_name [$gate getName]
  set clock_pins [list $gate_name/GCLK]
  foreach inst $buffers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        lappend clock_pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  set low_pins [list $gate_name/SCE]
  set high_pins [list $gate_name/GATE]
  foreach inst $flops {
    lappend clock_pins [$inst getName]/CLK
    lappend low_pins [$inst getName]/SCE [$inst getName]/Q
    if {[$inst findITerm Q_N] ne "NULL"} {
      lappend high_pins [$inst getName]/Q_N
    }
  }
  set_power_activity -pins [get_pins $clock_pins] -activity 2.0 -duty 0.5 -clock $clock
  set_power_activity -pins [get_pins $low_pins] -activity 0.0 -duty 0.0
  set_power_activity -pins [get_pins $high_pins] -activity 0.0 -duty 1.0
}
set increments {}
dict for {quarter branch} $branches {
  lassign $branch gate buffers flops
  set open_w 0.0
  set signed_w 0.0
  foreach inst [list $gate {*}$buffers {*}$flops] {
    set inst_name [$inst getName]
    if {![dict exists $powers $inst_name]} {
      stop "$inst_name has no row in $table"
    }
    lassign [dict get $powers $inst_name] table_cell total_w
    if {$table_cell ne [[$inst getMaster] getName]} {
      stop "$inst_name is [[$inst getMaster] getName] in the layout and $table_cell in $table"
    }
    set open_w [expr {$open_w + [lindex [sta::instance_power [get_cells $inst_name] $scene] 3]}]
    set signed_w [expr {$signed_w + $total_w}]
  }
  dict set increments $quarter [list [expr {1000.0 * $open_w}] [expr {1000.0 * $signed_w}] \
    [expr {1000.0 * ($open_w - $signed_w)}] [expr {1 + [llength $buffers] + [llength $flops]}]]
  puts [format "spare report: %s: quarter %d open %.4f mW against %.4f mW in sign-off's table" $name $quarter \
    [expr {1000.0 * $open_w}] [expr {1000.0 * $signed_w}]]
}

# Sum the spare cells in sign-off's table
set spare_closed_w 0.0
foreach inst $spares {
  if {![dict exists $powers [$inst getName]]} {
    stop "[$inst getName] has no row in $table"
  }
  set spare_closed_w [expr {$spare_closed_w + [lindex [dict get $powers [$inst getName]] 1]}]
}

# Write the report
set file [open $out w]
puts $file "$name: spare cells of $database"
puts $file ""
puts $file [format "%d clusters on a grid of %d columns x %d rows, pitch %.1f x %.1f um over %.1f %.1f to %.1f %.1f um" \
  [dict size $clusters] $columns $rows [expr {$region_width / $columns}] [expr {$region_height / $rows}] {*}$region]
puts $file ""
puts $file [format "%-18s %-18s %6s %10s" kind cell count um2]
foreach kind {"spare flops" gates diodes ties "quarter gates" "enable registers"} {
  foreach key [lsort [dict keys $kind_count]] {
    if {[lindex $key 0] eq $kind} {
      puts $file [format "%-18s %-18s %6d %10.1f" $kind [lindex $key 1] [dict get $kind_count $key] [dict get $kind_area $key]]
    }
  }
}
puts $file [format "%-18s %-18s %6d %10.1f" total "" [llength $spares] $spare_area]
foreach inst $added {
  puts $file "[$inst getName] ([[$inst getMaster] getName]) was added by the flow on a spare pin, and is not counted."
}
puts $file ""
puts $file [format "The spare cells take %.1f um2, %.2f%% of the level's %.0f um2 of cells (fill, decap and macros left out) and %.2f%% of its %.0f um2 core." \
  $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area [expr {100.0 * $spare_area / $core_area}] $core_area]
puts $file ""
puts $file [format "%-8s %8s %6s %14s" quarter clusters flops "clock buffers"]
dict for {quarter branch} $branches {
  lassign $branch gate buffers flops
  puts $file [format "%-8d %8d %6d %14d" $quarter [dict get $quarter_clusters $quarter] [llength $flops] [llength $buffers]]
}
puts $file ""
puts $file "Power at $corner, from the sign-off run $run"
puts $file ""
puts $file [format "With every spare gate closed, the level takes %.3f mW, the power_mw of sign-off on its workload." $closed_mw]
puts $file [format "The spare cells draw %.4f mW of it." [expr {1000.0 * $spare_closed_w}]]
puts $file ""
puts $file [format "%-8s %6s %10s %10s %10s %10s" quarter cells "open mW" "table mW" "added mW" "total mW"]
dict for {quarter sums} $increments {
  lassign $sums open_mw signed_mw added_mw cells
  puts $file [format "%-8d %6d %10.4f %10.4f %10.4f %10.3f" $quarter $cells $open_mw $signed_mw $added_mw [expr {$closed_mw + $added_mw}]]
}
puts $file ""
puts $file "The added power of an open quarter is an estimate from the analysis tool's activity, not from the workload."
puts $file "It is the power of the quarter's gate, the clock buffers below it and its spare flops with every clock pin"
puts $file "of the branch toggling each cycle, the gate's enable held high, scan enable low and each flop's D tied low,"
puts $file "less the power that sign-off's table gives those cells on the workload."
if {$level eq "cpg_tile"} {
  puts $file "The tiles of the top share this layout, so opening a quarter opens it in every tile."
}
puts $file ""
puts $file [format "%-14s %10s %10s %8s" cluster "x um" "y um" quarter]
foreach entry $cluster_rows {
  lassign $entry row column cluster x y quarter
  puts $file [format "%-14s %10.1f %10.1f %8d" $cluster $x $y $quarter]
}
close $file
puts "spare report: $name: report in $out"
