# Register placement check

source flow/setup.tcl
source flow/cpg_tile/register_plan.tcl

set row_height [$site getHeight]
set passed 0
set failed 0

# Take each register's width from its ports or its widest pair
# The plan is read from the names in the database, so a flop that repair
# renamed would drop out of it unnoticed if it were the top bit.
set widths {}
foreach {register bus} $sum_registers {
  dict set widths $register [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] $bus\\\[*]]
}
foreach column [lsort -unique [lmap entry $plan {lindex $entry 1}]] {
  set register [lindex [split $column .] end]
  set bits [llength [lsearch -all -exact -index 1 $plan $column]]
  if {![dict exists $widths $register] || [dict get $widths $register] < $bits} {
    dict set widths $register $bits
  }
}

# Hold each column to its plan, bit by bit
foreach column [lsort -unique [lmap entry $plan {lindex $entry 1}]] {
  set entries [lsort -integer -index 2 [lsearch -all -inline -exact -index 1 $plan $column]]
  set faults {}
  set width [dict get $widths [lindex [split $column .] end]]
  if {[llength $entries] != $width} {
    lappend faults "[llength $entries] bits found, $width expected"
  }
  set previous_y ""
  set expected_bit 0
  foreach entry $entries {
    lassign $entry name column bit x y
    lassign [[$block findInst $name] getLocation] actual_x actual_y
    if {abs($actual_y - $y) > $row_height || abs($actual_x - $x) > $row_height} {
      lappend faults [format "bit %d at %.2f %.2f um, planned %.2f %.2f um" $bit \
        [expr {$actual_x / double($dbu)}] [expr {$actual_y / double($dbu)}] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    if {$previous_y ne "" && $actual_y <= $previous_y} {
      lappend faults "bit $bit not north of bit [expr {$bit - 1}]"
    }
    if {$bit != $expected_bit} {
      lappend faults "bit $expected_bit missing"
    }
    set previous_y $actual_y
    set expected_bit [expr {$bit + 1}]
  }
  if {[llength $faults] == 0} {
    puts "pass: $column, [llength $entries] bits in order within a row of their sites"
    incr passed
  } else {
    puts "FAIL: $column: [join $faults {; }]"
    incr failed
  }
}

puts "register check: $passed passed, $failed failed"
if {$failed > 0 || $passed == 0} {
  exit 1
}
