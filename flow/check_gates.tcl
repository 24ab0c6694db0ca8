# Clock-gate enable timing

# Time the enables at the slow corner for setup and the fast one for hold,
# with the clocks as the database has them
set flow_corners {slow fast}
set ::clock_tree_built [expr {$::env(GATE_CLOCKS) eq "propagated"}]
source flow/setup.tcl
estimate_parasitics -placement

# Ask for the branch margin before the tree
# With ideal clocks a gate is clocked with its registers, but it will sit a
# branch ahead of them once the tree stands: its setup must cover that branch.
set margin 0.0
if {!$::clock_tree_built} {
  set margin $gate_branch_margin
}
if {[info exists ::env(GATE_MARGIN)]} {
  set margin $::env(GATE_MARGIN)
}
puts [format "gates: %s, %s clocks, setup margin %.3f ns" $::env(FLOW_IN) $::env(GATE_CLOCKS) $margin]

# Check each gate's enable pin
set gates 0
set failed 0
set worst_setup ""
set worst_hold ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] eq "NULL" || [$master findMTerm GATE] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set pin [get_pins [string map {\[ \\\[ \] \\\]} $name]/GATE]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
    puts "FAIL: $name: enable not timed"
    incr failed
    continue
  }
  incr gates
  if {$worst_setup eq "" || $setup < $worst_setup} {
    set worst_setup $setup
  }
  if {$worst_hold eq "" || $hold < $worst_hold} {
    set worst_hold $hold
  }
  if {$setup < $margin || $hold < 0.0} {
    puts [format "FAIL: %s: setup %.3f ns, hold %.3f ns" $name $setup $hold]
    incr failed
  } else {
    puts [format "pass: %s: setup %.3f ns, hold %.3f ns" $name $setup $hold]
  }
}

if {$gates == 0} {
  puts "gates: no clock gate found"
  exit 1
}
puts [format "gates: %d timed, %d failed, worst setup %.3f ns, worst hold %.3f ns" \
  $gates $failed $worst_setup $worst_hold]
if {$failed > 0} {
  exit 1
}
