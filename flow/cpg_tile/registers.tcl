# Bit-sliced registers

source flow/setup.tcl
source flow/cpg_tile/register_plan.tcl

# Place and fix each register at its planned site
set occupied {}
foreach entry $plan {
  lassign $entry name column bit x y orient
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  if {$x + $width > [$core xMax]} {
    error "$name reaches past the core"
  }
  if {[dict exists $occupied $y]} {
    foreach other [dict get $occupied $y] {
      if {$x < [lindex $other 1] && [lindex $other 0] < $x + $width} {
        error "$name overlaps another planned register"
      }
    }
  }
  dict lappend occupied $y [list $x [expr {$x + $width}]]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
set columns [lsort -unique [lmap entry $plan {lindex $entry 1}]]
puts "registers: [llength $plan] flops fixed in [llength $columns] columns"
foreach column $columns {
  set entries [lsearch -all -inline -exact -index 1 $plan $column]
  puts [format "registers: %-40s %2d bits at x %.2f um, rows from y %.2f um" $column [llength $entries] \
    [expr {[lindex $entries 0 3] / double($dbu)}] [expr {[lindex $entries 0 4] / double($dbu)}]]
}

write_db $::env(FLOW_OUT)
