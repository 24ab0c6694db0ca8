# Utilization check

source flow/setup.tcl

# Targets of the specification, and the tolerance in points
set targets {cpg_tile 60.0 cpg_top 62.0}
set tolerance 2.0
set target [dict get $targets $level]
puts "utilization: $level from $::env(FLOW_IN)"

# Add up the standard cells and the macros
# Fill and decap cells are left out, as they only take up the space left.
set cell_area 0
set macro_area 0
set cells 0
set macros 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    incr macro_area [$master getArea]
    incr macros
  } else {
    incr cell_area [$master getArea]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set um2 [expr {double($dbu) * $dbu}]
puts [format "utilization: %d cells, %.0f um2" $cells [expr {$cell_area / $um2}]]
puts [format "utilization: %d macros, %.0f um2" $macros [expr {$macro_area / $um2}]]
puts [format "utilization: core %.2f x %.2f um, %.0f um2" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] [expr {$core_area / $um2}]]

# Compare with the target
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set ok [expr {$unplaced == 0 && abs($utilization - $target) <= $tolerance}]
if {$unplaced > 0} {
  puts "utilization: $unplaced instances are not placed"
}
puts [format "utilization: %.1f%%, target %.0f%% within %.0f points: %s" \
  $utilization $target $tolerance [expr {$ok ? "pass" : "FAIL"}]]
if {!$ok} {
  exit 1
}
