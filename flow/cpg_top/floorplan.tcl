# Top floorplan

source flow/setup.tcl
source flow/scan.tcl
source flow/spare_plan.tcl

# Add up the synthesized cells, each flop as its scan twin, and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getArea]}]
  } else {
    set cell_area [expr {$cell_area + [$master getArea]}]
  }
}
set cell_area [expr {$cell_area / double($dbu) / $dbu}]
set macro_area [expr {$macro_area / double($dbu) / $dbu}]

# Size the core at the planned utilization
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_width [expr {sqrt(($cell_area + $macro_area) / $utilization / $aspect_ratio)}]
set core_height [expr {$core_width * $aspect_ratio}]

# Make room for the tile row and the SRAM tiers
set tiles 0
set sram_width 0.0
set sram_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $block_masters} {
    incr tiles
    set tile_width [expr {[$master getWidth] / double($dbu)}]
    set tile_height [expr {[$master getHeight] / double($dbu)}]
  } elseif {[$master getName] in $sram_masters && [lindex [split [$inst getName] .] 0] in $first_tier} {
    set sram_width [expr {$sram_width + [$master getWidth] / double($dbu)}]
    set sram_height [expr {max($sram_height, [$master getHeight] / double($dbu))}]
  }
}
set tile_row [expr {$tiles * $tile_width + ($tiles - 1) * $tile_channel + 2 * $macro_halo}]
set sram_row [expr {$sram_width + 2 * $macro_halo * ([llength $first_tier] + 1)}]
set stack [expr {$tile_height + $macro_halo + $logic_band + 2 * $sram_height + $tier_gap}]
set core_width [expr {max($core_width, $tile_row, $sram_row)}]
set core_height [expr {max($core_height, $stack)}]

# Add the spare cells of the band between the SRAM tiers and the tile row
# Their count follows the core, so the core is sized again with them.
proc spare_cells_area {core_width core_height} {
  global spare_pitch spare_flops tile_height sram_height macro_halo
  set band [expr {$core_height - $tile_height - $sram_height - 2 * $macro_halo}]
  lassign [spare_grid $core_width $band $spare_pitch] columns rows
  return [expr {$columns * $rows * [spare_area [spare_cluster_cells $spare_flops]] + 4 * [spare_area [spare_quarter_cells]]}]
}
set spare_cell_area [spare_cells_area $core_width $core_height]
set core_width [expr {sqrt(($cell_area + $spare_cell_area + $macro_area) / $utilization / $aspect_ratio)}]
set core_height [expr {max($core_width * $aspect_ratio, $stack)}]
set core_width [expr {max($core_width, $tile_row, $sram_row)}]
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_height / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# Keep the core on the site and row grid of the die
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]

# Take a fixed outline where the settings give one
# Both grades share one die, so that either drops into the same place.
if {[info exists die_size]} {
  lassign $die_size die_width die_height
  set sites [expr {int(round(($die_width - 2 * $margin_x) / $site_width))}]
  set rows [expr {int(round(($die_height - 2 * $margin_y) / $row_height))}]
  set core_width [expr {$sites * $site_width}]
  set core_height [expr {$rows * $row_height}]
}
set spare_cell_area [spare_cells_area $core_width $core_height]
set cell_area [expr {$cell_area + $spare_cell_area}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Lay the tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Record the sizing for the checks
odb::dbDoubleProperty_create $block planned_cell_area $cell_area
puts [format "floorplan: %.0f um2 of spare cells" $spare_cell_area]
puts [format "floorplan: %.0f um2 of cells with scan flops and spare cells and %.0f um2 of macros, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

write_db $::env(FLOW_OUT)
