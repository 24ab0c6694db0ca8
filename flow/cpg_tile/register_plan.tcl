# Register plan

# Read the rows
set rows {}
foreach row [$block getRows] {
  lappend rows [list [lindex [$row getOrigin] 1] [$row getOrient]]
}
set rows [lsort -integer -index 0 -unique $rows]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set core [$block getCoreArea]

# Find the registers by name
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {^(.+)\.([a-z_]+)\\?\[([0-9]+)\\?\]} [$inst getName] -> prefix register bit]} {
    dict lappend flops [list $prefix $register] [list $bit [$inst getName]]
  }
}
set pairs {}
foreach key [dict keys $flops] {
  if {[dict exists $pair_registers [lindex $key 1]]} {
    lappend pairs [lindex $key 0]
  }
}
set pairs [lsort -dictionary -unique $pairs]
if {[llength $pairs] == 0} {
  error "no pair registers found"
}

# Snap a column to the site grid
proc column_x {x} {
  global site_width core
  set x [expr {int(round(($x - [$core xMin]) / double($site_width))) * $site_width + [$core xMin]}]
  if {$x < [$core xMin] || $x > [$core xMax]} {
    error "register column at $x lies outside the core"
  }
  return $x
}

# Center the stack of columns on the core
set lowest 0
set highest 0
foreach {register offset} $pair_registers {
  set bits [llength [dict get $flops [list [lindex $pairs 0] $register]]]
  set lowest [expr {min($lowest, $offset)}]
  set highest [expr {max($highest, $offset + $bits - 1)}]
}
set base_row [expr {([llength $rows] - ($highest - $lowest + 1)) / 2 - $lowest}]

# Stand each pair's registers in the middle of its stripe, bit 0 to the south
set stripe [expr {([$core xMax] - [$core xMin]) / double([llength $pairs])}]
set pitch [expr {$register_column_pitch * $dbu}]
set plan {}
foreach prefix $pairs {
  set pair [lsearch -exact $pairs $prefix]
  set middle [expr {[$core xMin] + ($pair + 0.5) * $stripe}]
  set column 0
  foreach {register offset} $pair_registers {
    set x [column_x [expr {$middle + ($column - ([dict size $pair_registers] - 1) / 2.0) * $pitch}]]
    foreach entry [lsort -integer -index 0 [dict get $flops [list $prefix $register]]] {
      lassign $entry bit name
      lassign [lindex $rows [expr {$base_row + $offset + $bit}]] y orient
      lappend plan [list $name $prefix.$register $bit $x $y $orient]
    }
    incr column
  }
}

# Stand each partial sum in a column over its own ports
set sum_columns {}
foreach {register bus} $sum_registers {
  set total 0
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[string match $bus\\\[* [$bterm getName]]} {
      incr total [[$bterm getBBox] xCenter]
      incr ports
    }
  }
  if {$ports == 0} {
    error "no ports for $register"
  }
  lappend sum_columns [list $register [column_x [expr {$total / double($ports)}]]]
}
set sum_columns [lsort -integer -index 1 $sum_columns]
for {set i 1} {$i < [llength $sum_columns]} {incr i} {
  set least [expr {[lindex $sum_columns [expr {$i - 1}] 1] + $pitch / 2}]
  if {[lindex $sum_columns $i 1] < $least} {
    lset sum_columns $i 1 [column_x $least]
  }
}
foreach column $sum_columns {
  lassign $column register x
  set keys [lsearch -all -inline -exact -index 1 [dict keys $flops] $register]
  if {[llength $keys] != 1} {
    error "found [llength $keys] instances of $register"
  }
  foreach entry [lsort -integer -index 0 [dict get $flops [lindex $keys 0]]] {
    lassign $entry bit name
    lassign [lindex $rows [expr {$sum_first_row + $bit}]] y orient
    lappend plan [list $name [lindex $keys 0 0].$register $bit $x $y $orient]
  }
}
