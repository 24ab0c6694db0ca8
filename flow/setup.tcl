# Stage setup

set level $::env(FLOW_LEVEL)
set kit $::env(PDK_ROOT)/ihp-sg13g2
source flow/$level/settings.tcl

set_thread_count 8

# Pick the corner's views
set corner slow
if {[info exists ::env(FLOW_CORNER)]} {
  set corner $::env(FLOW_CORNER)
}
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# Read the kit
# Take the technology and cell LEFs of the flow platform, which sign-off reads
# too; the kit's own technology LEF names via rules that the platform lacks.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib

# Read the macros
foreach sram $sram_masters {
  set sram_lef $platform/lef/$sram.lef
  if {![file exists $sram_lef]} {
    set sram_lef $kit/libs.ref/sg13g2_sram/lef/$sram.lef
  }
  read_lef $sram_lef
  read_liberty $kit/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
foreach block_master $block_masters {
  read_lef $::env(FLOW_VIEWS)/$block_master.lef
  read_liberty $::env(FLOW_VIEWS)/${block_master}_$corner.lib
}

# Read the design
if {[file extension $::env(FLOW_IN)] eq ".v"} {
  read_verilog $::env(FLOW_IN)
  link_design $level
} else {
  read_db $::env(FLOW_IN)
}
if {[info exists ::env(FLOW_SDC)]} {
  read_sdc $::env(FLOW_SDC)
}
set_extraction_rules_file $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
