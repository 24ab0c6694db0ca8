# Port registers

source flow/setup.tcl

# Read the rows
set rows {}
foreach row [$block getRows] {
  lappend rows [list [lindex [$row getOrigin] 1] [$row getOrient]]
}
set rows [lsort -integer -index 0 -unique $rows]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]

# Find the register behind each listed port
# An input's register takes the pin's net at D, and an output's register
# drives it from Q, with no logic between.
set registers {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![llength [lmap pattern $port_register_ports {if {[string match $pattern $port]} {set pattern} else continue}]]} {
    continue
  }
  set found ""
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_*df* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {D Q}} {
      set found $inst
    }
  }
  if {$found eq ""} {
    error "port $port has no register right behind it"
  }
  lappend registers [list $port $found [[$bterm getBBox] yCenter]]
}
if {[llength $registers] == 0} {
  error "no port matches $port_register_ports"
}

# Stand each register in the row of its pin, at the east edge of the core
# A register whose row is taken goes one place further west in it, and the
# gap leaves room for the port buffer and its antenna diode. The registers
# are locked, because timing repair would otherwise move them along the
# paths into the combiner.
set edge [expr {[$core xMax] - round($port_register_gap * $dbu)}]
set taken {}
foreach entry [lsort -integer -index 2 $registers] {
  lassign $entry port inst y
  set row [lindex $rows 0]
  foreach candidate $rows {
    if {abs([lindex $candidate 0] - $y) < abs([lindex $row 0] - $y)} {
      set row $candidate
    }
  }
  lassign $row row_y orient
  set width [[$inst getMaster] getWidth]
  set x [expr {$edge - $width}]
  if {[dict exists $taken $row_y]} {
    set x [expr {[dict get $taken $row_y] - $width}]
  }
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  dict set taken $row_y $x
  $inst setOrient $orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus LOCKED
  puts [format "registers: %s for %s at %.2f %.2f um" [$inst getName] $port [expr {$x / double($dbu)}] [expr {$row_y / double($dbu)}]]
}
puts "registers: [llength $registers] port registers fixed at the east edge"

write_db $::env(FLOW_OUT)
