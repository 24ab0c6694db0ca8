# Spare cell plan

# Cells of one cluster, by name and master
# A cluster holds one or two resettable scan flops, the gates of a small fix,
# two diodes that an ECO can join to a net by metal, and its own tie cells.
# Three low ties keep each tie net within the kit's fanout of 8.
proc spare_cluster_cells {flops} {
  set cells {}
  for {set i 0} {$i < $flops} {incr i} {
    lappend cells flop$i sg13g2_sdfrbp_1
  }
  lappend cells \
    nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1 \
    nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1 \
    inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 \
    mux0 sg13g2_mux2_1 xnor0 sg13g2_xnor2_1 \
    aoi0 sg13g2_a21oi_1 oai0 sg13g2_o21ai_1 \
    buf0 sg13g2_buf_4 \
    diode0 sg13g2_antennanp diode1 sg13g2_antennanp \
    tielo0 sg13g2_tielo tielo1 sg13g2_tielo tielo2 sg13g2_tielo \
    tiehi0 sg13g2_tiehi
  return $cells
}

# Cells of one quarter's clock gate and its enable register
proc spare_quarter_cells {} {
  return {gate sg13g2_slgcp_1 register sg13g2_sdfrbp_1 tielo sg13g2_tielo tiehi sg13g2_tiehi}
}

# Area of a list of cells in um2
proc spare_area {cells} {
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach {name master} $cells {
    set area [expr {$area + [[$db findMaster $master] getArea] / double($dbu) / $dbu}]
  }
  return $area
}

# Columns and rows of the grid over a region, each pitch at most the limit
proc spare_grid {width height limit} {
  return [list [expr {int(ceil($width / $limit))}] [expr {int(ceil($height / $limit))}]]
}

# Region of a level's own logic, in um: the tile's core, and at the top the
# band between the first SRAM tier's halo and the tile row's halo
proc spare_region {} {
  global level macro_halo block_masters first_tier
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set x1 [expr {[$core xMax] / double($dbu)}]
  set y1 [expr {[$core yMax] / double($dbu)}]
  if {$level eq "cpg_top"} {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set master [[$inst getMaster] getName]
      set box [$inst getBBox]
      if {$master in $block_masters} {
        set y1 [expr {min($y1, [$box yMin] / double($dbu) - $macro_halo)}]
      } elseif {[lindex [split [$inst getName] .] 0] in $first_tier} {
        set y0 [expr {max($y0, [$box yMax] / double($dbu) + $macro_halo)}]
      }
    }
  }
  return [list $x0 $y0 $x1 $y1]
}

# Grid cell of a cluster, in um, from its row and column
proc spare_cell_box {region columns rows row column} {
  lassign $region x0 y0 x1 y1
  set pitch_x [expr {($x1 - $x0) / $columns}]
  set pitch_y [expr {($y1 - $y0) / $rows}]
  return [list [expr {$x0 + $column * $pitch_x}] [expr {$y0 + $row * $pitch_y}] \
    [expr {$x0 + ($column + 1) * $pitch_x}] [expr {$y0 + ($row + 1) * $pitch_y}]]
}

# Quarter of the level's core that holds an x position in um
proc spare_quarter {x} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set share [expr {($x * $dbu - [$core xMin]) / double([$core dx])}]
  return [expr {min(3, max(0, int(floor(4 * $share))))}]
}
