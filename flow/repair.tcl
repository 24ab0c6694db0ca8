# Timing repair

source flow/setup.tcl

# Drive each wide net from a grid of buffers over the core
# Repair alone buffers a net of thousands of loads as one long chain, which
# left the tile's reset short of its recovery time, so each cell of the grid
# gets a buffer of its own for the loads inside it.
set core [$block getCoreArea]
set buffer_master [$db findMaster sg13g2_buf_16]
lassign $wide_net_grid columns rows
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] < $wide_net_fanout || [lsearch -exact [lmap iterm $loads {[$iterm getMTerm] getName}] CLK] >= 0} {
    continue
  }
  set cells {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set column [expr {min($columns - 1, max(0, ([$box xCenter] - [$core xMin]) * $columns / [$core dx]))}]
    set row [expr {min($rows - 1, max(0, ([$box yCenter] - [$core yMin]) * $rows / [$core dy]))}]
    dict lappend cells [list $column $row] $iterm
  }
  regsub -all {[^A-Za-z0-9_]} [$net getName] _ stem
  foreach cell [dict keys $cells] {
    lassign $cell column row
    set buffer [odb::dbInst_create $block $buffer_master ${stem}_grid_buffer_${column}_${row}]
    set branch [odb::dbNet_create $block ${stem}_grid_${column}_${row}]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach iterm [dict get $cells $cell] {
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation [expr {[$core xMin] + ($column * 2 + 1) * [$core dx] / ($columns * 2)}] \
      [expr {[$core yMin] + ($row * 2 + 1) * [$core dy] / ($rows * 2)}]
    $buffer setPlacementStatus PLACED
  }
  puts "repair: [$net getName] with [llength $loads] loads driven from [dict size $cells] grid buffers"
}

estimate_parasitics -placement

# Give the tie cells their own places
repair_tie_fanout [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout [get_lib_pins */sg13g2_tiehi/L_HI]

# Mend slew, load and fanout
# Free the test pins while doing so, because the functional constraints hold
# them constant and their nets would keep all their loads unbuffered.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports

# Mend setup at the slow corner
repair_timing -setup -setup_margin 0.05

report_worst_slack -max
report_tns

write_db $::env(FLOW_OUT)
