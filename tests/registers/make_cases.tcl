# Register check cases

source flow/setup.tcl
source flow/cpg_tile/register_plan.tcl

set out $::env(FLOW_OUT)
file mkdir $out
set row_height [$site getHeight]

# Pick the registers to disturb
# Adjacent bits are swapped, so each stays within a row of its site and only
# the order of the column gives the swap away.
set first_column [lindex $plan 0 1]
set column [lsearch -all -inline -exact -index 1 $plan $first_column]
set moved [lindex $column [expr {[llength $column] / 2}]]
set swapped [lrange $column 10 11]
set last_column [lindex $plan end 1]
set renamed [lindex [lsort -integer -index 2 [lsearch -all -inline -exact -index 1 $plan $last_column]] end]

# Move one register, keeping its placement status
proc place_at {name x y} {
  global block
  set inst [$block findInst $name]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

# Write the unchanged copy
write_db $out/unchanged.odb
puts "register cases: unchanged copy in $out/unchanged.odb"

# Move one register two rows north
lassign $moved name column bit
lassign [[$block findInst $name] getLocation] x y
place_at $name $x [expr {$y + 2 * $row_height}]
write_db $out/moved.odb
place_at $name $x $y
puts "register cases: bit $bit of $column two rows north in $out/moved.odb"

# Swap two bits of a column
lassign [lindex $swapped 0] low_name column low_bit
lassign [lindex $swapped 1] high_name
set low_location [[$block findInst $low_name] getLocation]
set high_location [[$block findInst $high_name] getLocation]
place_at $low_name {*}$high_location
place_at $high_name {*}$low_location
write_db $out/swapped.odb
place_at $low_name {*}$low_location
place_at $high_name {*}$high_location
puts "register cases: bits $low_bit and [expr {$low_bit + 1}] of $column swapped in $out/swapped.odb"

# Rename the top bit of a column
lassign $renamed name column bit
set inst [$block findInst $name]
$inst rename [string map {. _} $name]
write_db $out/renamed.odb
$inst rename $name
puts "register cases: bit $bit of $column renamed in $out/renamed.odb"
